#include "podem.h"

#include <algorithm>
#include <cmath>

#include "sim.h"

namespace atpg {

static constexpr long INFINITE = 1L << 40;
static constexpr uint64_t BOTH = 3;

static Word lanes_word(int value) { return value == 1 ? Word{BOTH, 0} : value == 0 ? Word{0, BOTH} : Word{0, 0}; }

// Lane 0 is the fault-free machine and lane 1 the faulty one
static int lane(const Word &w, int l) { return (w.one >> l & 1) ? 1 : (w.zero >> l & 1) ? 0 : 2; }

Podem::Podem(const Design &design) : d_(design) {
    sensitize_.resize(d_.functions.size());
    for (size_t f = 0; f < d_.functions.size(); f++) {
        const Function &function = d_.functions[f];
        for (int k = 0; k < function.inputs; k++) {
            uint64_t table = 0;
            for (unsigned m = 0; m < (1u << function.inputs); m++) {
                if (function.at(m & ~(1u << k)) != function.at(m | 1u << k)) table |= 1ull << m;
            }
            sensitize_[f].push_back(prime_implicants(function.inputs, table));
        }
    }
    clock_domain_.assign(d_.nodes.size(), -1);
    for (int n : d_.order) {
        const Node &node = d_.nodes[n];
        if (node.op == SourcePulse) clock_domain_[n] = d_.ports[node.owner].index;
        else if (node.clock && node.op == Gate && node.input_count > 0) clock_domain_[n] = clock_domain_[d_.input(n, 0)];
    }
    // A source that reaches much of the block (a synchronous reset, an enable) costs more, so that the
    // backtrace avoids it where a local input will do and the tests stay compatible with each other
    std::vector<double> reach(d_.nodes.size(), 0);
    for (auto it = d_.order.rbegin(); it != d_.order.rend(); ++it) {
        int n = *it;
        double total = d_.nodes[n].observe != ObserveNone ? 1 : 0;
        for (int e = d_.fanout_first[n]; e < d_.fanout_first[n + 1]; e++) total += reach[d_.fanout[e]];
        reach[n] = std::min(total, 1e9);
    }
    source_cost_.assign(d_.nodes.size(), 1);
    for (size_t n = 0; n < d_.nodes.size(); n++) {
        if (d_.nodes[n].op != Gate && d_.nodes[n].op != AsyncLoad) source_cost_[n] = 1 + long(std::log2(1 + reach[n]));
    }
    in_cone_.assign(d_.nodes.size(), 0);
    queued_.assign(d_.nodes.size(), 0);
    buckets_.assign(d_.levels + 1, {});
    path_ok_.assign(d_.nodes.size(), 0);
    visited_.assign(d_.nodes.size(), 0);
}

bool Podem::observed(int node) const {
    uint8_t kind = d_.nodes[node].observe;
    return kind == ObserveCapture || kind == ObserveOutput || (kind == ObserveMemory && mode_.memory_observed);
}

bool Podem::assignable(int node) const {
    const Node &n = d_.nodes[node];
    switch (n.op) {
    case SourceInput:
    case SourceReset: return true;
    case SourceState: return d_.flops[n.owner].chain >= 0;
    case SourceMemory: return mode_.memory_free;
    case SourceScanEnable:
    case SourceScanIn: return mode_.scan_free;
    default: return false;
    }
}

Word Podem::source_value(int node, int domain) const {
    const Node &n = d_.nodes[node];
    switch (n.op) {
    case SourceScanEnable: return mode_.scan_free ? lanes_word(2) : lanes_word(0);
    case SourcePulse: return lanes_word(d_.ports[n.owner].index == domain ? 1 : 0);
    case SourceZero: return lanes_word(0);
    case SourceOne: return lanes_word(1);
    default: return lanes_word(2);
    }
}

Podem::Context &Podem::context(int domain, Mode mode) {
    int key = mode.key() * 8 + domain;
    auto found = contexts_.find(key);
    if (found != contexts_.end()) return found->second;
    mode_ = mode;
    Context &c = contexts_[key];
    size_t count = d_.nodes.size();
    c.values.assign(count, lanes_word(2));
    c.zero_cost.assign(count, INFINITE);
    c.one_cost.assign(count, INFINITE);
    c.observe_cost.assign(count, INFINITE);
    Word in[MAX_INPUTS];
    for (int n : d_.order) {
        const Node &node = d_.nodes[n];
        if (node.op != Gate && node.op != AsyncLoad) {
            c.values[n] = source_value(n, domain);
            if (assignable(n)) {
                c.zero_cost[n] = c.one_cost[n] = source_cost_[n];
            } else {
                int value = lane(c.values[n], 0);
                if (value == 0) c.zero_cost[n] = 0;
                if (value == 1) c.one_cost[n] = 0;
            }
            continue;
        }
        for (int k = 0; k < node.input_count; k++) in[k] = c.values[d_.input(n, k)];
        Word out = evaluate_node(d_, n, in);
        c.values[n] = {out.one & BOTH, out.zero & BOTH};
        const Function &f = d_.functions[node.function];
        for (int v = 0; v < 2; v++) {
            long best = INFINITE;
            for (const Term &term : v ? f.ones : f.zeros) {
                long cost = 0;
                for (unsigned care = term.care; care; care &= care - 1) {
                    int i = __builtin_ctz(care);
                    int from = d_.input(n, i);
                    cost += (term.value >> i & 1) ? c.one_cost[from] : c.zero_cost[from];
                    if (cost >= INFINITE) break;
                }
                best = std::min(best, cost);
            }
            (v ? c.one_cost : c.zero_cost)[n] = best >= INFINITE ? INFINITE : best + 1;
        }
    }
    for (auto it = d_.order.rbegin(); it != d_.order.rend(); ++it) {
        int n = *it;
        if (observed(n)) {
            c.observe_cost[n] = 0;
            continue;
        }
        long best = INFINITE;
        for (int e = d_.fanout_first[n]; e < d_.fanout_first[n + 1]; e++) {
            int consumer = d_.fanout[e];
            const Node &node = d_.nodes[consumer];
            if (c.observe_cost[consumer] >= INFINITE) continue;
            for (int k = 0; k < node.input_count; k++) {
                if (d_.input(consumer, k) != n) continue;
                long side = INFINITE;
                for (const Term &term : sensitize_[node.function][k]) {
                    long cost = 0;
                    for (unsigned care = term.care; care; care &= care - 1) {
                        int i = __builtin_ctz(care);
                        int from = d_.input(consumer, i);
                        cost += (term.value >> i & 1) ? c.one_cost[from] : c.zero_cost[from];
                        if (cost >= INFINITE) break;
                    }
                    side = std::min(side, cost);
                }
                if (side < INFINITE) best = std::min(best, c.observe_cost[consumer] + side + 1);
            }
        }
        c.observe_cost[n] = best;
    }
    return c;
}

std::vector<int> Podem::domains(const std::vector<Site> &sites, Mode mode) {
    mode_ = mode;
    sites_ = sites;
    build_cone();
    std::vector<int> counts(d_.clocks.size(), 0);
    bool anywhere = false;
    for (int n : cone_observed_) {
        const Node &node = d_.nodes[n];
        if (node.observe == ObserveCapture) counts[d_.flops[node.owner].domain]++;
        else if (node.clock) counts[clock_domain_[d_.input(n, 0)]]++;
        else anywhere = true;
    }
    std::vector<int> result;
    for (size_t i = 0; i < counts.size(); i++) {
        if (counts[i]) result.push_back(int(i));
    }
    std::stable_sort(result.begin(), result.end(), [&](int a, int b) { return counts[a] > counts[b]; });
    if (result.empty() && anywhere) result.push_back(0);
    return result;
}

void Podem::build_cone() {
    cone_.clear();
    cone_observed_.clear();
    uint32_t stamp = ++cone_stamp_;
    std::vector<int> stack;
    for (const Site &site : sites_) {
        if (in_cone_[site.node] != stamp) {
            in_cone_[site.node] = stamp;
            stack.push_back(site.node);
        }
    }
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        cone_.push_back(n);
        for (int e = d_.fanout_first[n]; e < d_.fanout_first[n + 1]; e++) {
            int consumer = d_.fanout[e];
            if (in_cone_[consumer] != stamp) {
                in_cone_[consumer] = stamp;
                stack.push_back(consumer);
            }
        }
    }
    std::sort(cone_.begin(), cone_.end(), [&](int a, int b) {
        return d_.nodes[a].level != d_.nodes[b].level ? d_.nodes[a].level < d_.nodes[b].level : a < b;
    });
    for (int n : cone_) {
        if (observed(n)) cone_observed_.push_back(n);
    }
}

Word Podem::evaluate_here(int n) const {
    const Node &node = d_.nodes[n];
    const std::vector<Word> &values = context_->values;
    Word out;
    if (node.op == Gate || node.op == AsyncLoad) {
        Word in[MAX_INPUTS];
        for (int k = 0; k < node.input_count; k++) in[k] = values[d_.input(n, k)];
        for (const Site &site : sites_) {
            if (site.node == n && site.input >= 0) in[site.input] = inject(in[site.input], site.value, 2);
        }
        out = evaluate_node(d_, n, in);
    } else {
        out = values[n];
    }
    for (const Site &site : sites_) {
        if (site.node == n && site.input < 0) out = inject(out, site.value, 2);
    }
    return {out.one & BOTH, out.zero & BOTH};
}

void Podem::schedule(int n) {
    if (queued_[n] == queue_stamp_) return;
    queued_[n] = queue_stamp_;
    buckets_[d_.nodes[n].level].push_back(n);
}

void Podem::set(int node, Word value) {
    for (const Site &site : sites_) {
        if (site.node == node && site.input < 0) value = inject(value, site.value, 2);
    }
    value = {value.one & BOTH, value.zero & BOTH};
    std::vector<Word> &values = context_->values;
    if (values[node] == value) return;
    trail_.push_back({node, values[node]});
    values[node] = value;
    for (int e = d_.fanout_first[node]; e < d_.fanout_first[node + 1]; e++) schedule(d_.fanout[e]);
}

void Podem::imply() {
    std::vector<Word> &values = context_->values;
    for (int level = 0; level <= d_.levels; level++) {
        auto &bucket = buckets_[level];
        for (size_t b = 0; b < bucket.size(); b++) {
            int n = bucket[b];
            Word out = evaluate_here(n);
            if (out == values[n]) continue;
            trail_.push_back({n, values[n]});
            values[n] = out;
            for (int e = d_.fanout_first[n]; e < d_.fanout_first[n + 1]; e++) schedule(d_.fanout[e]);
        }
        bucket.clear();
    }
    queue_stamp_++;
}

bool Podem::detected() const {
    for (int n : cone_observed_) {
        const Word &w = context_->values[n];
        int good = lane(w, 0), faulty = lane(w, 1);
        if (good != 2 && faulty != 2 && good != faulty) return true;
    }
    return false;
}

int Podem::activation(int &objective_node, uint8_t &objective_value) const {
    const std::vector<Word> &values = context_->values;
    bool open = false;
    for (const Site &site : sites_) {
        int at = site.input < 0 ? site.node : d_.input(site.node, site.input);
        int good = lane(values[at], 0);
        if (good != 2 && good != site.value) return 1;
        if (good == 2 && !open) {
            open = true;
            objective_node = at;
            objective_value = uint8_t(!site.value);
        }
    }
    return open ? 0 : -1;
}

bool Podem::backtrace(int node, uint8_t value, int &source, uint8_t &source_value) const {
    const std::vector<Word> &values = context_->values;
    for (;;) {
        const Node &n = d_.nodes[node];
        if (n.op != Gate && n.op != AsyncLoad) {
            if (!assignable(node) || lane(values[node], 0) != 2) return false;
            source = node;
            source_value = value;
            return true;
        }
        const Function &f = d_.functions[n.function];
        long best = INFINITE;
        int chosen_input = -1;
        uint8_t chosen_value = 0;
        for (const Term &term : value ? f.ones : f.zeros) {
            long cost = 0;
            long hardest = -1;
            int hardest_input = -1;
            uint8_t hardest_value = 0;
            bool feasible = true;
            for (unsigned care = term.care; care && feasible; care &= care - 1) {
                int i = __builtin_ctz(care);
                int from = d_.input(node, i);
                int literal = term.value >> i & 1;
                int good = lane(values[from], 0), faulty = lane(values[from], 1);
                if ((good != 2 && good != literal) || (faulty != 2 && faulty != literal)) {
                    feasible = false;
                    break;
                }
                if (good == literal && faulty == literal) continue;
                long c = literal ? context_->one_cost[from] : context_->zero_cost[from];
                if (c >= INFINITE) {
                    feasible = false;
                    break;
                }
                cost += c;
                if (c > hardest) {
                    hardest = c;
                    hardest_input = from;
                    hardest_value = uint8_t(literal);
                }
            }
            if (!feasible || hardest_input < 0) continue;
            if (cost < best) {
                best = cost;
                chosen_input = hardest_input;
                chosen_value = hardest_value;
            }
        }
        if (chosen_input < 0) return false;
        node = chosen_input;
        value = chosen_value;
    }
}

// Any unassigned input behind the given nodes' unknown values. Where the backtrace finds no way, deciding on
// such an input keeps the search complete, so that no test is missed for want of a heuristic.
bool Podem::any_source(const std::vector<int> &from, int &source, uint8_t &value) {
    const std::vector<Word> &values = context_->values;
    uint32_t stamp = ++visit_stamp_;
    std::vector<int> stack;
    for (int n : from) {
        if (visited_[n] != stamp) {
            visited_[n] = stamp;
            stack.push_back(n);
        }
    }
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        const Node &node = d_.nodes[n];
        if (node.op != Gate && node.op != AsyncLoad) {
            if (assignable(n) && lane(values[n], 0) == 2) {
                source = n;
                value = context_->zero_cost[n] <= context_->one_cost[n] ? 0 : 1;
                return true;
            }
            continue;
        }
        for (int k = 0; k < node.input_count; k++) {
            int from_node = d_.input(n, k);
            const Word &w = values[from_node];
            if (lane(w, 0) != 2 && lane(w, 1) != 2) continue;
            if (visited_[from_node] != stamp) {
                visited_[from_node] = stamp;
                stack.push_back(from_node);
            }
        }
    }
    return false;
}

bool Podem::d_on_input(int n, int k) const {
    int from = d_.input(n, k);
    const Word &w = context_->values[from];
    for (const Site &site : sites_) {
        if (site.node == n && site.input == k) {
            int good = lane(w, 0);
            return good != 2 && good != site.value;
        }
    }
    int good = lane(w, 0), faulty = lane(w, 1);
    return good != 2 && faulty != 2 && good != faulty;
}

bool Podem::propagation_objective(int &source, uint8_t &value) {
    const std::vector<Word> &values = context_->values;

    // Paths that can still carry the fault effect to an observed point
    for (auto it = cone_.rbegin(); it != cone_.rend(); ++it) {
        int n = *it;
        const Word &w = values[n];
        int good = lane(w, 0), faulty = lane(w, 1);
        bool potential = !(good != 2 && faulty != 2 && good == faulty);
        bool ok = false;
        if (potential) {
            if (observed(n)) {
                ok = true;
            } else {
                for (int e = d_.fanout_first[n]; e < d_.fanout_first[n + 1] && !ok; e++) {
                    int consumer = d_.fanout[e];
                    ok = in_cone_[consumer] == cone_stamp_ && path_ok_[consumer];
                }
            }
        }
        path_ok_[n] = ok;
    }

    std::vector<std::pair<long, int>> frontier;
    for (int n : cone_) {
        const Node &node = d_.nodes[n];
        if (node.op != Gate && node.op != AsyncLoad) continue;
        const Word &w = values[n];
        if (lane(w, 0) != 2 && lane(w, 1) != 2) continue;
        if (!path_ok_[n]) continue;
        for (int k = 0; k < node.input_count; k++) {
            if (d_on_input(n, k)) {
                frontier.push_back({context_->observe_cost[n], n});
                break;
            }
        }
    }
    std::sort(frontier.begin(), frontier.end());

    for (auto &[cost, n] : frontier) {
        const Node &node = d_.nodes[n];
        int k = 0;
        while (k < node.input_count && !d_on_input(n, k)) k++;
        long best = INFINITE;
        int chosen_input = -1;
        uint8_t chosen_value = 0;
        bool satisfied = false;
        for (const Term &term : sensitize_[node.function][k]) {
            long total = 0, hardest = -1;
            int hardest_input = -1;
            uint8_t hardest_value = 0;
            bool feasible = true;
            for (unsigned care = term.care; care && feasible; care &= care - 1) {
                int i = __builtin_ctz(care);
                int from = d_.input(n, i);
                int literal = term.value >> i & 1;
                int good = lane(values[from], 0), faulty = lane(values[from], 1);
                if ((good != 2 && good != literal) || (faulty != 2 && faulty != literal)) {
                    feasible = false;
                    break;
                }
                if (good == literal && faulty == literal) continue;
                long c = literal ? context_->one_cost[from] : context_->zero_cost[from];
                if (c >= INFINITE) {
                    feasible = false;
                    break;
                }
                total += c;
                if (c > hardest) {
                    hardest = c;
                    hardest_input = from;
                    hardest_value = uint8_t(literal);
                }
            }
            if (!feasible) continue;
            if (hardest_input < 0) {
                satisfied = true;
                continue;
            }
            if (total < best) {
                best = total;
                chosen_input = hardest_input;
                chosen_value = hardest_value;
            }
        }
        if (chosen_input < 0 && satisfied) {
            // Sensitized already, but another input leaves the output unknown
            long cheapest = INFINITE;
            for (int i = 0; i < node.input_count; i++) {
                if (i == k || d_on_input(n, i)) continue;
                int from = d_.input(n, i);
                if (lane(values[from], 0) != 2 && lane(values[from], 1) != 2) continue;
                for (int v = 0; v < 2; v++) {
                    long c = v ? context_->one_cost[from] : context_->zero_cost[from];
                    if (c < cheapest) {
                        cheapest = c;
                        chosen_input = from;
                        chosen_value = uint8_t(v);
                    }
                }
            }
        }
        if (chosen_input < 0) continue;
        if (backtrace(chosen_input, chosen_value, source, value)) return true;
        if (satisfied && backtrace(chosen_input, uint8_t(!chosen_value), source, value)) return true;
    }

    // No objective reached an input: decide on any input behind the open part of the cone
    std::vector<int> open;
    for (int n : cone_) {
        const Word &w = values[n];
        if (path_ok_[n] && (lane(w, 0) == 2 || lane(w, 1) == 2)) open.push_back(n);
    }
    return complete_ && !frontier.empty() && any_source(open, source, value);
}

Search Podem::prove(const std::vector<Site> &sites, int domain, Mode mode, long limit, Cube &cube) {
    Search result = run(sites, domain, mode, {}, limit, cube, false);
    return result == Search::NoTest ? run(sites, domain, mode, {}, limit, cube, true) : result;
}

Search Podem::run(const std::vector<Site> &sites, int domain, Mode mode, const Cube &fixed, long limit, Cube &cube,
                  bool complete) {
    complete_ = complete;
    context_ = &context(domain, mode);
    mode_ = mode;
    sites_ = sites;
    trail_.clear();
    build_cone();
    queue_stamp_++;

    for (auto &[node, v] : fixed) set(node, lanes_word(v));
    for (const Site &site : sites_) {
        const Node &node = d_.nodes[site.node];
        if (node.op == Gate || node.op == AsyncLoad) schedule(site.node);
        else set(site.node, context_->values[site.node]);
    }
    imply();

    struct Decision {
        int node;
        uint8_t value;
        bool flipped;
        size_t mark;
    };
    std::vector<Decision> decisions;
    backtracks = 0;
    Search result = Search::NoTest;
    auto undo = [&](size_t mark) {
        std::vector<Word> &values = context_->values;
        while (trail_.size() > mark) {
            values[trail_.back().first] = trail_.back().second;
            trail_.pop_back();
        }
    };

    for (;;) {
        if (detected()) {
            cube = fixed;
            for (auto &decision : decisions) cube.push_back({decision.node, decision.value});
            result = Search::Found;
            break;
        }
        int objective_node = -1, source = -1;
        uint8_t objective_value = 0, source_value = 0;
        int state = activation(objective_node, objective_value);
        bool ok;
        if (state < 0) ok = false;
        else if (state == 0) ok = backtrace(objective_node, objective_value, source, source_value) ||
                                  (complete_ && any_source({objective_node}, source, source_value));
        else ok = propagation_objective(source, source_value);
        if (ok) {
            decisions.push_back({source, source_value, false, trail_.size()});
            set(source, lanes_word(source_value));
            imply();
            continue;
        }
        bool resumed = false;
        while (!decisions.empty()) {
            Decision &top = decisions.back();
            undo(top.mark);
            if (!top.flipped) {
                top.flipped = true;
                top.value ^= 1;
                if (++backtracks > limit) break;
                set(top.node, lanes_word(top.value));
                imply();
                resumed = true;
                break;
            }
            decisions.pop_back();
        }
        if (backtracks > limit) {
            result = Search::Aborted;
            break;
        }
        if (!resumed) {
            result = Search::NoTest;
            break;
        }
    }
    undo(0);
    return result;
}

}  // namespace atpg
