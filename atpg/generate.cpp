#include "generate.h"

#include <algorithm>
#include <chrono>
#include <memory>

#include "podem.h"

namespace atpg {

static double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

uint64_t Generator::next_random() {
    // splitmix64
    uint64_t z = (random_state_ += 0x9e3779b97f4a7c15ull);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
}

int Generator::random_domain() {
    // Each clock port gets patterns in proportion to its chain flops
    std::vector<int> weight(design_.clocks.size(), 0);
    int total = 0;
    for (auto &chain : design_.chains) {
        weight[chain.domain] += int(chain.flops.size());
        total += int(chain.flops.size());
    }
    int pick = int(next_random() % uint64_t(std::max(total, 1)));
    for (size_t d = 0; d < weight.size(); d++) {
        if (pick < weight[d]) return int(d);
        pick -= weight[d];
    }
    return 0;
}

Pattern Generator::random_pattern(int domain) {
    Pattern pattern;
    pattern.domain = domain;
    pattern.state.assign(design_.flops.size(), 2);
    uint64_t bits = 0;
    int left = 0;
    auto bit = [&]() {
        if (left == 0) {
            bits = next_random();
            left = 64;
        }
        left--;
        uint8_t value = bits & 1;
        bits >>= 1;
        return value;
    };
    for (size_t f = 0; f < design_.flops.size(); f++) {
        if (design_.flops[f].chain >= 0) pattern.state[f] = bit();
    }
    pattern.inputs.resize(design_.inputs.size());
    for (auto &value : pattern.inputs) value = bit();
    pattern.resets.resize(design_.resets.size());
    for (auto &value : pattern.resets) value = (next_random() % 8) == 0 ? 0 : 1;
    return pattern;
}

std::vector<int> Generator::first_detections(const std::vector<const Pattern *> &batch, const std::vector<int> &targets) {
    Simulator simulator(design_);
    simulator.load(batch);
    simulator.run();
    int threads = std::max(1, settings_.threads);
    std::vector<Scratch> scratch(threads);
    for (auto &entry : scratch) entry.size(design_);
    std::vector<int> first(targets.size(), -1);
    const int chunk = 256;
    int chunks = int((targets.size() + chunk - 1) / chunk);
    parallel_for(chunks, threads, [&](int c, int thread) {
        for (size_t i = size_t(c) * chunk; i < std::min(targets.size(), size_t(c + 1) * chunk); i++) {
            uint64_t bits = simulator.propagate(list_.sites(design_, targets[i]), observe_capture, scratch[thread]);
            if (bits) first[i] = __builtin_ctzll(bits);
        }
    });
    return first;
}

int Generator::simulate_batch(std::vector<Pattern> &batch, const std::vector<int> &targets) {
    std::vector<const Pattern *> pointers;
    for (auto &pattern : batch) pointers.push_back(&pattern);
    std::vector<int> first = first_detections(pointers, targets);

    std::vector<int> credit(batch.size(), 0);
    for (size_t i = 0; i < targets.size(); i++) {
        if (first[i] >= 0) credit[first[i]]++;
    }
    std::vector<int> index(batch.size(), -1);
    for (size_t p = 0; p < batch.size(); p++) {
        if (credit[p] == 0) continue;
        index[p] = int(patterns.size()) + 1;
        patterns.push_back(batch[p]);
    }
    int found = 0;
    for (size_t i = 0; i < targets.size(); i++) {
        if (first[i] < 0) continue;
        Fault &fault = list_.faults[targets[i]];
        fault.result = Class::DC;
        fault.pattern = index[first[i]];
        found++;
    }
    return found;
}

void Generator::random_phase() {
    auto start = std::chrono::steady_clock::now();
    for (int b = 0; b < settings_.random_batches; b++) {
        std::vector<int> open;
        for (size_t f = 0; f < list_.faults.size(); f++) {
            if (list_.faults[f].result == Class::Open) open.push_back(int(f));
        }
        if (open.empty()) break;
        std::vector<Pattern> batch;
        for (int p = 0; p < 64; p++) batch.push_back(random_pattern(random_domain()));
        size_t before = patterns.size();
        int found = simulate_batch(batch, open);
        statistics.random_batches++;
        statistics.random_patterns += int(patterns.size() - before);
        if (found < std::max(1.0, settings_.random_stop * double(open.size()))) break;
    }
    statistics.seconds_random = seconds_since(start);
}

// The search on each remaining fault, with more faults added to each test while its inputs allow
void Generator::search_phase() {
    auto start = std::chrono::steady_clock::now();
    Podem podem(design_);
    Mode normal;
    // Targets in a fixed random order, so that the faults that a test takes on come from all over the block
    std::vector<int> targets;
    for (size_t f = 0; f < list_.faults.size(); f++) {
        if (list_.faults[f].result == Class::Open) targets.push_back(int(f));
    }
    for (size_t i = targets.size(); i > 1; i--) std::swap(targets[i - 1], targets[next_random() % i]);
    std::vector<char> pending(list_.faults.size(), 0), failed(list_.faults.size(), 0), aborted(list_.faults.size(), 0);
    std::vector<Pattern> batch;
    std::vector<int> batch_targets;
    std::vector<int> undetectable;

    auto flush = [&]() {
        if (batch.empty()) return;
        std::vector<int> open;
        for (int f : targets) {
            if (list_.faults[f].result == Class::Open) open.push_back(f);
        }
        size_t before = patterns.size();
        simulate_batch(batch, open);
        statistics.search_patterns += int(patterns.size() - before);
        for (int f : batch_targets) pending[f] = 0;
        batch.clear();
        batch_targets.clear();
    };

    auto fill = [&](const Cube &cube, int domain) {
        Pattern pattern = random_pattern(domain);
        for (auto &value : pattern.resets) value = 1;
        for (auto &[node, value] : cube) {
            const Node &n = design_.nodes[node];
            if (n.op == SourceState) pattern.state[n.owner] = value;
            else if (n.op == SourceInput) pattern.inputs[design_.ports[n.owner].index] = value;
            else if (n.op == SourceReset) pattern.resets[design_.ports[n.owner].index] = value;
        }
        return pattern;
    };

    auto process = [&](const std::vector<int> &order) {
        for (size_t t = 0; t < order.size(); t++) {
            int f = order[t];
            if (list_.faults[f].result != Class::Open || pending[f] || failed[f]) continue;
            std::vector<Site> sites = list_.sites(design_, f);
            std::vector<int> domains = podem.domains(sites, normal);
            Cube cube;
            int domain = -1;
            bool was_aborted = false;
            for (int d : domains) {
                statistics.searches++;
                Search result = podem.prove(sites, d, normal, settings_.backtracks, cube);
                if (result == Search::Found) {
                    domain = d;
                    break;
                }
                if (result == Search::Aborted) was_aborted = true;
            }
            if (domain < 0) {
                failed[f] = 1;
                if (was_aborted) aborted[f] = 1;
                else undetectable.push_back(f);
                continue;
            }
            pending[f] = 1;
            batch_targets.push_back(f);

            // Compaction: later faults that the same test can take as well
            int misses = 0, tries = 0;
            for (size_t u = t + 1; u < order.size() && tries < settings_.compaction_tries && misses < 30; u++) {
                int g = order[u];
                if (list_.faults[g].result != Class::Open || pending[g] || failed[g]) continue;
                std::vector<Site> other = list_.sites(design_, g);
                std::vector<int> other_domains = podem.domains(other, normal);
                if (std::find(other_domains.begin(), other_domains.end(), domain) == other_domains.end()) continue;
                tries++;
                Cube grown;
                statistics.secondary_searches++;
                Search second = podem.run(other, domain, normal, cube, settings_.compaction_backtracks, grown);
                if (second == Search::Found) {
                    cube = grown;
                    pending[g] = 1;
                    batch_targets.push_back(g);
                    statistics.secondary_found++;
                    misses = 0;
                } else {
                    misses++;
                }
            }
            batch.push_back(fill(cube, domain));
            if (batch.size() == 64) flush();
        }
        flush();
    };
    process(targets);

    // A test that the simulator did not confirm gets one more search on its own
    std::vector<int> again;
    for (int f : targets) {
        if (list_.faults[f].result == Class::Open && !failed[f]) again.push_back(f);
    }
    statistics.unconfirmed = int(again.size());
    process(again);
    flush();
    for (size_t f = 0; f < list_.faults.size(); f++) {
        if (aborted[f] && list_.faults[f].result == Class::Open) list_.faults[f].result = Class::AB;
    }
    for (int f : targets) {
        if (list_.faults[f].result == Class::Open && !failed[f]) list_.faults[f].result = Class::AB;
    }
    statistics.seconds_search = seconds_since(start);

    auto classify_start = std::chrono::steady_clock::now();
    std::vector<int> still;
    for (int f : undetectable) {
        if (list_.faults[f].result == Class::Open) still.push_back(f);
    }
    classify_undetected(still);
    statistics.seconds_classify = seconds_since(classify_start);
}

// Faults without a test: SRAM outputs as inputs, SRAM inputs as outputs, scan_en free, or redundant
void Generator::classify_undetected(std::vector<int> &faults) {
    int threads = std::max(1, settings_.threads);
    std::vector<std::unique_ptr<Podem>> searches;
    for (int t = 0; t < threads; t++) searches.push_back(std::make_unique<Podem>(design_));
    Mode control{true, false, false}, observe{false, true, false}, both{true, true, false}, all{true, true, true};
    std::vector<Class> result(faults.size(), Class::Open);
    parallel_for(int(faults.size()), threads, [&](int i, int thread) {
        Podem &podem = *searches[thread];
        std::vector<Site> sites = list_.sites(design_, faults[i]);
        bool aborted = false;
        auto found = [&](Mode mode) {
            Cube cube;
            for (int d : podem.domains(sites, mode)) {
                Search search = podem.prove(sites, d, mode, settings_.backtracks, cube);
                if (search == Search::Found) return true;
                if (search == Search::Aborted) aborted = true;
            }
            return false;
        };
        if (found(control)) result[i] = Class::NC;
        else if (found(observe)) result[i] = Class::NO;
        else if (found(both)) result[i] = Class::NC;
        else if (found(all)) result[i] = Class::ND;
        else result[i] = aborted ? Class::ND : Class::UR;
    });
    for (size_t i = 0; i < faults.size(); i++) list_.faults[faults[i]].result = result[i];
}

// Every structural untestable fault must also have no test in the most relaxed search
void Generator::confirm_structural() {
    std::vector<int> faults;
    for (size_t f = 0; f < list_.faults.size(); f++) {
        Class c = list_.faults[f].result;
        if (c == Class::UT || c == Class::UU || c == Class::UB) faults.push_back(int(f));
    }
    int threads = std::max(1, settings_.threads);
    std::vector<std::unique_ptr<Podem>> searches;
    for (int t = 0; t < threads; t++) searches.push_back(std::make_unique<Podem>(design_));
    Mode all{true, true, true};
    std::vector<char> contradiction(faults.size(), 0);
    parallel_for(int(faults.size()), threads, [&](int i, int thread) {
        Podem &podem = *searches[thread];
        std::vector<Site> sites = list_.sites(design_, faults[i]);
        Cube cube;
        for (int d : podem.domains(sites, all)) {
            if (podem.prove(sites, d, all, settings_.backtracks, cube) != Search::NoTest) contradiction[i] = 1;
        }
    });
    for (size_t i = 0; i < faults.size(); i++) {
        if (!contradiction[i]) continue;
        statistics.structural_contradictions++;
        if (statistics.contradiction_examples.size() < 5) {
            const Fault &fault = list_.faults[faults[i]];
            statistics.contradiction_examples.push_back(design_.pin_name(fault.pin) + " stuck-at " +
                                                        std::to_string(fault.value) + " (" + class_name(fault.result) + ")");
        }
        list_.faults[faults[i]].result = Class::Open;
    }
}

// Patterns taken last to first, each kept only where it detects a fault that no later pattern does
void Generator::reverse_compaction() {
    std::vector<int> targets;
    for (size_t f = 0; f < list_.faults.size(); f++) {
        if (list_.faults[f].result == Class::DC) targets.push_back(int(f));
    }
    std::vector<int> credit(list_.faults.size(), -1);
    std::vector<char> kept(patterns.size(), 0);
    for (size_t end = patterns.size(); end > 0 && !targets.empty();) {
        size_t begin = end >= 64 ? end - 64 : 0;
        std::vector<const Pattern *> batch;
        for (size_t p = end; p > begin; p--) batch.push_back(&patterns[p - 1]);
        std::vector<int> first = first_detections(batch, targets);
        std::vector<int> left;
        for (size_t i = 0; i < targets.size(); i++) {
            if (first[i] < 0) {
                left.push_back(targets[i]);
                continue;
            }
            size_t pattern = end - 1 - size_t(first[i]);
            kept[pattern] = 1;
            credit[targets[i]] = int(pattern);
        }
        targets.swap(left);
        end = begin;
    }
    statistics.unconfirmed += int(targets.size());
    std::vector<int> index(patterns.size(), -1);
    std::vector<Pattern> compacted;
    for (size_t p = 0; p < patterns.size(); p++) {
        if (!kept[p]) continue;
        index[p] = int(compacted.size()) + 1;
        compacted.push_back(std::move(patterns[p]));
    }
    statistics.reverse_dropped = int(patterns.size() - compacted.size());
    patterns.swap(compacted);
    for (size_t f = 0; f < list_.faults.size(); f++) {
        Fault &fault = list_.faults[f];
        if (fault.result != Class::DC) continue;
        if (credit[f] >= 0) fault.pattern = index[credit[f]];
        else fault.result = Class::AB;
    }
}

void Generator::run() {
    random_state_ = settings_.seed;
    confirm_structural();

    // A fault that changes the shift and still passes the chain test would load wrong values, which
    // the capture model does not follow
    for (auto &fault : list_.faults) {
        if (fault.result == Class::Open && fault.shift_effect) {
            fault.result = Class::ND;
            statistics.shift_not_detected++;
        }
    }
    random_phase();
    search_phase();
    reverse_compaction();

    // Reset faults are never counted untestable
    for (auto &fault : list_.faults) {
        if (fault.kind == Kind::ResetLogic && untestable(fault.result)) {
            fault.result = Class::ND;
            statistics.reset_untestable++;
        }
    }
}

}  // namespace atpg
