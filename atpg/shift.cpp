#include "shift.h"

#include <algorithm>
#include <map>

#include "sim.h"

namespace atpg {

ChainTest chain_test_pattern(const Design &design) {
    ChainTest test;
    for (const Chain &chain : design.chains) {
        int length = int(chain.flops.size());
        std::string load(length, '0'), unload(length, '0');
        for (int i = 0; i < length; i++) {
            int bit = ((i + 1) >> 1) & 1;
            load[i] = char('0' + bit);
            unload[i] = char('0' + (bit ^ chain.parity));
        }
        test.load.push_back(load);
        test.unload.push_back(unload);
    }
    return test;
}

std::string chain_load(const Design &design, const Pattern &pattern, int c) {
    const Chain &chain = design.chains[c];
    int length = int(chain.flops.size());
    std::string load(length, '0');
    for (int i = 0; i < length; i++) {
        int flop = chain.flops[length - 1 - i];
        load[i] = char('0' + ((pattern.state[flop] ^ 1 ^ design.flops[flop].in_parity) & 1));
    }
    return load;
}

namespace {

enum class Effect { None, Stuck, Stop, Enable };

struct PathPlace {
    int chain = -1, link = -1, position = -1;
};

struct Injection {
    int position;
    uint8_t value;
    uint64_t lanes;
};

struct ChainEntry {
    int fault;
    int lane_count;  // 1 for a stuck point, 2 for stopped flops (held at 0, held at 1)
    std::vector<std::pair<int, int>> stuck;  // (link, position)
    std::vector<int> stopped;  // positions on the chain
};

class ChainTestSimulator {
public:
    ChainTestSimulator(const Design &design, FaultList &list, ChainTest &test, int threads, bool recheck)
        : design_(design), list_(list), test_(test), threads_(threads), recheck_(recheck) {}

    bool run(std::string &error);

private:
    const Design &design_;
    FaultList &list_;
    ChainTest &test_;
    int threads_;
    bool recheck_;
    std::vector<PathPlace> places_;  // by pin
    std::vector<std::vector<int>> subtree_flops_;  // by instance, for clock cells

    void find_places();
    std::vector<int> clock_subtree(int instance);
    Effect effect(int fault, std::vector<int> &stopped) const;
    Word unload_input(int chain, int edge) const;
    uint64_t run_chain_word(int chain, const std::vector<ChainEntry *> &entries, std::vector<uint64_t> &held) const;
    struct EnableScratch {
        std::vector<Word> values;
        std::vector<int> injection_of;
    };
    struct Reach {
        std::vector<int> flops, gates;
        std::vector<int> uncertain;
    };
    struct Machine {
        int fault = -1;
        int lane = 0;
        int proof = 0;
        int split_time = -1;
        int split_flop = -1;
        std::vector<std::pair<int, uint8_t>> split;
        const Reach *reach = nullptr;
    };
    std::vector<int> data_support(int flop) const;
    std::vector<uint8_t> reference_;  // fault-free QN of every flop after each shift edge
    std::vector<int> proof_time_;  // first unload edge at which a flop's D and SI differ in the fault-free shift
    Reach enable_reach(int fault) const;
    uint64_t run_enable_word(const std::vector<Machine> &machines, EnableScratch &scratch, std::string *problem,
                             bool record);
};

void ChainTestSimulator::find_places() {
    places_.assign(design_.pins.size(), {});
    for (size_t c = 0; c < design_.chains.size(); c++) {
        const Chain &chain = design_.chains[c];
        int length = int(chain.flops.size());
        for (int i = 0; i <= length; i++) {
            if (i > 0) {
                const Instance &previous = design_.instances[design_.flops[chain.flops[i - 1]].instance];
                places_[previous.first_pin + previous.cell->pin("QN")] = {int(c), i, 0};
            }
            const auto &cells = chain.links[i];
            for (size_t j = 0; j < cells.size(); j++) {
                const Instance &cell = design_.instances[cells[j]];
                places_[cell.first_pin + cell.cell->inputs[0]] = {int(c), i, int(2 * j + 1)};
                places_[cell.first_pin + cell.cell->output] = {int(c), i, int(2 * j + 2)};
            }
            if (i < length) {
                const Instance &flop = design_.instances[design_.flops[chain.flops[i]].instance];
                places_[flop.first_pin + flop.cell->pin("SI")] = {int(c), i, int(2 * cells.size() + 1)};
            }
        }
    }
}

std::vector<int> ChainTestSimulator::clock_subtree(int instance) {
    std::vector<int> result;
    std::vector<int> stack = {instance};
    while (!stack.empty()) {
        int index = stack.back();
        stack.pop_back();
        const Instance &cell = design_.instances[index];
        int out = -1;
        for (size_t k = 0; k < cell.cell->pins.size(); k++) {
            if (cell.cell->pins[k].output) out = design_.pins[cell.first_pin + k].net;
        }
        if (out < 0) continue;
        for (int load : design_.nets[out].loads) {
            const Instance &next = design_.instances[design_.pins[load].instance];
            if (next.flop >= 0) result.push_back(next.flop);
            else if (next.clock || next.gate >= 0) stack.push_back(design_.pins[load].instance);
        }
    }
    return result;
}

Effect ChainTestSimulator::effect(int fault, std::vector<int> &stopped) const {
    const Fault &f = list_.faults[fault];
    const Pin &pin = design_.pins[f.pin];
    const Instance &instance = design_.instances[pin.instance];
    const std::string &name = design_.library_pin(f.pin).name;
    CellKind kind = instance.cell->kind;
    stopped.clear();
    if (instance.clock || (kind == CellKind::ClockGate && (name == "CLK" || name == "GCLK"))) {
        for (int flop : subtree_flops_[pin.instance]) {
            if (design_.flops[flop].chain >= 0) stopped.push_back(flop);
        }
        return stopped.empty() ? Effect::None : Effect::Stop;
    }
    if ((kind == CellKind::ScanFlop || kind == CellKind::AsyncFlop) && name == "CLK") {
        if (design_.flops[instance.flop].chain >= 0) stopped.push_back(instance.flop);
        return stopped.empty() ? Effect::None : Effect::Stop;
    }
    if (places_[f.pin].chain >= 0) return Effect::Stuck;
    if (f.value == 0) {
        if (instance.scan_enable) return Effect::Enable;
        if (kind == CellKind::ClockGate && name == "SE") {
            for (int flop : subtree_flops_[pin.instance]) {
                if (design_.flops[flop].chain >= 0) return Effect::Enable;
            }
            return Effect::None;
        }
        if (kind == CellKind::ScanFlop && name == "SE" && !instance.spare) return Effect::Enable;
    }
    return Effect::None;
}

static Word apply(Word value, const Injection *injections, int count, int position) {
    for (int i = 0; i < count; i++) {
        if (injections[i].position == position) value = inject(value, injections[i].value, injections[i].lanes);
    }
    return value;
}

static Word invert(Word value) { return {value.zero, value.one}; }

Word ChainTestSimulator::unload_input(int chain, int edge) const {
    if (test_.behind.empty()) return word_x;
    return constant_word(test_.behind[chain][edge] - '0');
}

// One chain, up to 64 machines: shift the chain test in from an unknown state and compare each unload character
uint64_t ChainTestSimulator::run_chain_word(int c, const std::vector<ChainEntry *> &entries,
                                            std::vector<uint64_t> &held) const {
    const Chain &chain = design_.chains[c];
    int length = int(chain.flops.size());
    int edges = design_.max_chain;
    std::vector<Word> state(length, word_x);
    std::vector<uint64_t> stop(length, 0);
    std::vector<std::vector<Injection>> link_injections(length + 1);
    int lane = 0;
    held.assign(entries.size(), 0);
    std::vector<uint64_t> lanes_of(entries.size(), 0);
    for (size_t e = 0; e < entries.size(); e++) {
        ChainEntry &entry = *entries[e];
        if (entry.lane_count == 1) {
            uint64_t bit = 1ull << lane;
            for (auto [link, position] : entry.stuck) {
                link_injections[link].push_back({position, list_.faults[entry.fault].value, bit});
            }
            lanes_of[e] = bit;
        } else {
            uint64_t low = 1ull << lane, high = 1ull << (lane + 1);
            for (int position : entry.stopped) {
                stop[position] |= low | high;
                state[position].zero |= low;
                state[position].one |= high;
            }
            lanes_of[e] = low | high;
        }
        lane += entry.lane_count;
    }

    auto link = [&](int i, Word value) {
        const auto &injections = link_injections[i];
        const auto &inversions = chain.link_inversions[i];
        if (injections.empty()) {
            int parity = 0;
            for (int v : inversions) parity ^= v;
            return parity ? invert(value) : value;
        }
        const Injection *list = injections.data();
        int count = int(injections.size());
        value = apply(value, list, count, 0);
        for (size_t j = 0; j < inversions.size(); j++) {
            value = apply(value, list, count, int(2 * j + 1));
            if (inversions[j]) value = invert(value);
            value = apply(value, list, count, int(2 * j + 2));
        }
        return apply(value, list, count, int(2 * inversions.size() + 1));
    };

    uint64_t mismatch = 0;
    const std::string &load = test_.load[c];
    const std::string &unload = test_.unload[c];
    for (int t = 0; t < edges + length; t++) {
        if (t >= edges) {
            int k = t - edges;
            Word out = link(length, invert(state[length - 1]));
            mismatch |= differs(out, constant_word(unload[k] - '0'));
            if (k == length - 1) break;
        }
        Word in = t < edges - length ? word_zero
                  : t < edges         ? constant_word(load[t - (edges - length)] - '0')
                                      : unload_input(c, t - edges);
        for (int j = length - 1; j >= 0; j--) {
            Word source = j == 0 ? link(0, in) : link(j, invert(state[j - 1]));
            uint64_t keep = stop[j];
            state[j] = {(state[j].one & keep) | (source.one & ~keep), (state[j].zero & keep) | (source.zero & ~keep)};
        }
    }
    for (size_t e = 0; e < entries.size(); e++) held[e] = mismatch & lanes_of[e];
    return mismatch;
}

// Flops that the D input of a flop reads through logic
std::vector<int> ChainTestSimulator::data_support(int flop) const {
    const Design &d = design_;
    std::vector<int> result;
    std::vector<int> stack = {d.input(d.flops[flop].capture_node, 0)};
    std::vector<char> seen(d.nodes.size(), 0);
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        if (seen[n]) continue;
        seen[n] = 1;
        const Node &node = d.nodes[n];
        if (node.op == SourceState) {
            result.push_back(node.owner);
        } else if (node.op == Gate || node.op == AsyncLoad) {
            for (int k = 0; k < node.input_count; k++) stack.push_back(d.input(n, k));
        }
    }
    return result;
}

// Flops and clock gates whose SE a scan enable fault holds at 0, and every flop whose state the fault leaves
// unknown: those, the flops behind those gates, and everything after them on their chains
ChainTestSimulator::Reach ChainTestSimulator::enable_reach(int fault) const {
    const Design &d = design_;
    Reach reach;
    auto enable_buffer = [&](int n) {
        const Node &node = d.nodes[n];
        return node.op == Gate && node.owner >= 0 && node.observe == ObserveNone && !node.preframe && !node.clock &&
               node.function != d.function_capture && node.function != d.function_gate &&
               node.function != d.function_async && d.instances[node.owner].scan_enable;
    };
    for (const Site &site : list_.sites(d, fault)) {
        const Node &node = d.nodes[site.node];
        if (node.op == Gate && node.function == d.function_capture && site.input == 1) reach.flops.push_back(node.owner);
        if (node.op == Gate && node.function == d.function_gate && site.input == 2) reach.gates.push_back(site.node);
        if (!enable_buffer(site.node)) continue;
        std::vector<int> stack = {site.node};
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            for (int e = d.fanout_first[n]; e < d.fanout_first[n + 1]; e++) {
                int consumer = d.fanout[e];
                const Node &next = d.nodes[consumer];
                if (next.op == Gate && next.function == d.function_capture && d.input(consumer, 1) == n) {
                    reach.flops.push_back(next.owner);
                } else if (next.op == Gate && next.function == d.function_gate && d.input(consumer, 2) == n) {
                    reach.gates.push_back(consumer);
                } else if (enable_buffer(consumer)) {
                    stack.push_back(consumer);
                }
            }
        }
    }
    std::vector<int> first_unknown(d.chains.size(), -1);
    auto unknown = [&](int flop) {
        const Flop &f = d.flops[flop];
        if (f.chain < 0) return;
        int &first = first_unknown[f.chain];
        if (first < 0 || f.position < first) first = f.position;
    };
    for (int flop : reach.flops) unknown(flop);
    for (int gate : reach.gates) {
        for (int flop : subtree_flops_[d.nodes[gate].owner]) unknown(flop);
    }
    for (size_t c = 0; c < d.chains.size(); c++) {
        if (first_unknown[c] < 0) continue;
        for (size_t p = size_t(first_unknown[c]); p < d.chains[c].flops.size(); p++) {
            reach.uncertain.push_back(d.chains[c].flops[p]);
        }
    }
    return reach;
}

// Up to 64 faulty machines on the part of the capture model that the fault can change, clocked as the shift
// clocks it; every other flop follows the recorded fault-free shift. A machine with a split time is set at that
// edge to the fault-free state, with its uncertain flops unknown and its split flop at the split value, so that
// an unknown start cannot hide the fault. With record set, the fault-free shift of every flop is run and kept.
uint64_t ChainTestSimulator::run_enable_word(const std::vector<Machine> &machines, EnableScratch &scratch,
                                             std::string *problem, bool record) {
    const Design &d = design_;
    size_t count = d.nodes.size();
    int edges = d.max_chain;
    std::vector<Word> &values = scratch.values;
    std::vector<int> &injection_of = scratch.injection_of;
    std::vector<std::vector<std::pair<Site, uint64_t>>> injections;
    std::vector<int> touched;
    std::vector<char> affected_flop(d.flops.size(), 0), unsure(d.flops.size(), 0);
    std::vector<char> affected_gate(count, 0);
    std::vector<std::vector<const Machine *>> splits(size_t(edges) * 2 + 1);
    uint64_t machine_lanes = 0;
    int start = record ? 0 : 2 * edges;
    int last_fault = -1;
    for (const Machine &machine : machines) {
        uint64_t bit = 1ull << machine.lane;
        machine_lanes |= bit;
        for (const Site &site : list_.sites(d, machine.fault)) {
            if (injection_of[site.node] < 0) {
                injection_of[site.node] = int(injections.size());
                injections.emplace_back();
                touched.push_back(site.node);
            }
            injections[injection_of[site.node]].push_back({site, bit});
        }
        if (machine.fault != last_fault) {
            for (int flop : machine.reach->flops) affected_flop[flop] = 1;
            for (int gate : machine.reach->gates) affected_gate[gate] = 1;
            for (int flop : machine.reach->uncertain) unsure[flop] = 1;
            last_fault = machine.fault;
        }
        if (machine.split_time >= 0) splits[machine.split_time].push_back(&machine);
        start = std::min(start, std::max(machine.split_time, 0));
    }
    std::vector<char> root(d.flops.size(), 0);
    for (size_t f = 0; f < d.flops.size(); f++) {
        const Flop &flop = d.flops[f];
        if (flop.asynchronous || flop.capture_node < 0) continue;
        root[f] = record || unsure[f];
        if (record && flop.chain >= 0) affected_flop[f] = 1;
    }

    // The part of the model that the shift of the root flops reads
    std::vector<char> marked(count, 0), observed_chain(d.chains.size(), 0);
    std::vector<int> stack;
    auto mark = [&](int n) {
        if (!marked[n]) {
            marked[n] = 1;
            stack.push_back(n);
        }
    };
    for (size_t f = 0; f < d.flops.size(); f++) {
        if (!root[f]) continue;
        mark(d.flops[f].capture_node);
        if (d.flops[f].chain >= 0) observed_chain[d.flops[f].chain] = 1;
    }
    std::vector<int> scan_in_node(d.chains.size(), -1), scan_out_node(d.chains.size(), -1);
    for (size_t n = 0; n < count; n++) {
        const Node &node = d.nodes[n];
        if (node.op == SourceScanIn) scan_in_node[d.ports[node.owner].index] = int(n);
        if (node.observe == ObserveScanOut) {
            int c = d.ports[node.owner].index;
            scan_out_node[c] = int(n);
            if (observed_chain[c]) mark(int(n));
        }
    }
    std::vector<int> support;
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        const Node &node = d.nodes[n];
        if (node.op == SourceState) {
            if (!root[node.owner]) support.push_back(node.owner);
            continue;
        }
        if (node.op != Gate && node.op != AsyncLoad) continue;
        for (int k = 0; k < node.input_count; k++) {
            if (node.op == Gate && node.function == d.function_capture && k == 0 && !affected_flop[node.owner]) continue;
            if (node.op == Gate && node.function == d.function_gate && k == 1 && !affected_gate[n]) continue;
            mark(d.input(n, k));
        }
    }
    std::vector<char> dynamic(count, 0);
    std::vector<int> static_nodes, dynamic_nodes;
    for (int n : d.order) {
        if (!marked[n]) continue;
        const Node &node = d.nodes[n];
        if (node.op == SourceState || node.op == SourceScanIn) {
            dynamic[n] = 1;
            continue;
        }
        if (node.op != Gate && node.op != AsyncLoad) continue;
        for (int k = 0; k < node.input_count; k++) dynamic[n] |= dynamic[d.input(n, k)];
        (dynamic[n] ? dynamic_nodes : static_nodes).push_back(n);
    }
    std::vector<int> roots;
    for (size_t f = 0; f < d.flops.size(); f++) {
        if (root[f]) roots.push_back(int(f));
    }

    auto source_value = [&](int n) {
        switch (d.nodes[n].op) {
        case SourceInput:
        case SourceZero: return word_zero;
        case SourceReset:
        case SourceScanEnable:
        case SourcePulse:
        case SourceOne: return word_one;
        default: return word_x;
        }
    };
    auto finish = [&](int n, Word value) {
        int index = injection_of[n];
        if (index >= 0) {
            for (auto &[site, lanes] : injections[index]) {
                if (site.input < 0) value = inject(value, site.value, lanes);
            }
        }
        values[n] = value;
    };
    auto evaluate_one = [&](int n) {
        const Node &node = d.nodes[n];
        Word in[MAX_INPUTS];
        for (int k = 0; k < node.input_count; k++) in[k] = values[d.input(n, k)];
        int index = injection_of[n];
        if (index >= 0) {
            for (auto &[site, lanes] : injections[index]) {
                if (site.input >= 0) in[site.input] = inject(in[site.input], site.value, lanes);
            }
        }
        finish(n, evaluate_node(d, n, in));
    };
    auto recorded = [&](int t, int f) {
        uint8_t v = reference_[size_t(t) * d.flops.size() + f];
        return v == 2 ? word_x : constant_word(v);
    };
    std::fill(values.begin(), values.end(), word_x);
    for (size_t n = 0; n < count; n++) {
        if (marked[n] && d.nodes[n].op != Gate && d.nodes[n].op != AsyncLoad) finish(int(n), source_value(int(n)));
    }
    for (int n : static_nodes) evaluate_one(n);
    if (!record) {
        for (int f : roots) finish(d.flops[f].state_node, recorded(start, f));
    }

    uint64_t mismatch = 0;
    int longest = 0;
    for (size_t c = 0; c < d.chains.size(); c++) {
        if (observed_chain[c]) longest = std::max(longest, int(d.chains[c].flops.size()));
    }
    for (int t = start; t < edges + longest; t++) {
        if (record) {
            uint8_t *row = &reference_[size_t(t) * d.flops.size()];
            for (int f : roots) {
                const Word &w = values[d.flops[f].state_node];
                row[f] = (w.one & 1) ? 1 : (w.zero & 1) ? 0 : 2;
            }
        } else {
            for (int f : support) values[d.flops[f].state_node] = recorded(t, f);
        }
        for (const Machine *machine : splits[t]) {
            uint64_t bit = 1ull << machine->lane;
            for (int f : roots) {
                Word &w = values[d.flops[f].state_node];
                Word r = recorded(t, f);
                w = {(w.one & ~bit) | (r.one & bit), (w.zero & ~bit) | (r.zero & bit)};
            }
            for (int f : machine->reach->uncertain) {
                Word &w = values[d.flops[f].state_node];
                w = {w.one & ~bit, w.zero & ~bit};
            }
            for (auto [flop, value] : machine->split) {
                Word &w = values[d.flops[flop].state_node];
                w = {(w.one & ~bit) | (value ? bit : 0), (w.zero & ~bit) | (value ? 0 : bit)};
            }
        }
        for (size_t c = 0; c < d.chains.size(); c++) {
            if (!marked[scan_in_node[c]]) continue;
            int length = int(d.chains[c].flops.size());
            Word in = t < edges - length ? word_zero
                      : t < edges         ? constant_word(test_.load[c][t - (edges - length)] - '0')
                                          : unload_input(int(c), t - edges);
            finish(scan_in_node[c], in);
        }
        for (int n : dynamic_nodes) evaluate_one(n);
        if (record && t >= edges) {
            for (int f : roots) {
                const Flop &flop = d.flops[f];
                if (flop.chain < 0 || proof_time_[f] >= 0 || t > edges + flop.position - 1) continue;
                Word data = values[d.input(flop.capture_node, 0)], shift = values[d.input(flop.capture_node, 2)];
                if (differs(data, shift) & 1) proof_time_[f] = t;
            }
        }
        if (t >= edges) {
            int k = t - edges;
            for (size_t c = 0; c < d.chains.size(); c++) {
                if (!observed_chain[c] || k >= int(d.chains[c].flops.size())) continue;
                Word out = values[scan_out_node[c]];
                uint64_t wrong = differs(out, constant_word(test_.unload[c][k] - '0'));
                bool definite = (out.one | out.zero) & 1;
                if (record && problem && problem->empty() && ((wrong & 1) || !definite)) {
                    *problem = "the capture model shifted in shift mode gives " +
                               std::string((out.one & 1) ? "1" : (out.zero & 1) ? "0" : "X") + " at unload character " +
                               std::to_string(k) + " of chain " + std::to_string(c) + ", where the chain trace expects " +
                               test_.unload[c][k];
                }
                mismatch |= wrong;
            }
            if (!record && (mismatch & machine_lanes) == machine_lanes) break;
        }
        for (int f : roots) finish(d.flops[f].state_node, values[d.flops[f].capture_node]);
    }
    for (int n : touched) injection_of[n] = -1;
    return mismatch;
}

bool ChainTestSimulator::run(std::string &error) {
    find_places();
    subtree_flops_.assign(design_.instances.size(), {});
    for (size_t i = 0; i < design_.instances.size(); i++) {
        const Instance &instance = design_.instances[i];
        if (instance.clock || instance.gate >= 0) subtree_flops_[i] = clock_subtree(int(i));
    }

    // Fault-free machine through the capture model, against the chain trace
    std::vector<EnableScratch> scratch(std::max(threads_, 1));
    for (auto &entry : scratch) {
        entry.values.assign(design_.nodes.size(), word_x);
        entry.injection_of.assign(design_.nodes.size(), -1);
    }
    std::string problem;
    reference_.assign(size_t(2 * design_.max_chain + 1) * design_.flops.size(), 2);
    proof_time_.assign(design_.flops.size(), -1);
    run_enable_word({}, scratch[0], &problem, true);
    if (!problem.empty()) {
        error = problem;
        return false;
    }

    std::vector<std::vector<ChainEntry>> per_chain(design_.chains.size());
    std::vector<int> enable;
    std::vector<int> stopped;
    // The recheck counts into its own figure, so the first run's counts stay as they were
    long ignored = 0;
    auto tally = [&](long &count) { (recheck_ ? ignored : count)++; };
    for (size_t f = 0; f < list_.faults.size(); f++) {
        Fault &fault = list_.faults[f];
        bool wanted = recheck_ ? fault.shift_effect && fault.result == Class::ND : fault.result == Class::Open;
        if (!wanted) continue;
        Effect kind = effect(int(f), stopped);
        if (kind == Effect::None) continue;
        fault.shift_effect = true;
        if (recheck_) test_.rechecked++;
        if (kind == Effect::Enable) {
            enable.push_back(int(f));
            tally(test_.enable_faults);
        } else if (kind == Effect::Stuck) {
            const PathPlace &place = places_[fault.pin];
            ChainEntry entry{int(f), 1, {}, {}};
            entry.stuck.push_back({place.link, place.position});
            per_chain[place.chain].push_back(entry);
            tally(test_.stuck_faults);
        } else {
            std::map<int, std::vector<int>> by_chain;
            for (int flop : stopped) by_chain[design_.flops[flop].chain].push_back(design_.flops[flop].position);
            for (auto &[chain, positions] : by_chain) {
                ChainEntry entry{int(f), 2, {}, positions};
                per_chain[chain].push_back(entry);
            }
            tally(test_.clock_faults);
        }
    }

    // Chain-local words
    struct ChainWord {
        int chain;
        std::vector<ChainEntry *> entries;
    };
    std::vector<ChainWord> words;
    for (size_t c = 0; c < per_chain.size(); c++) {
        ChainWord current{int(c), {}};
        int lanes = 0;
        for (auto &entry : per_chain[c]) {
            if (lanes + entry.lane_count > 64) {
                words.push_back(current);
                current.entries.clear();
                lanes = 0;
            }
            current.entries.push_back(&entry);
            lanes += entry.lane_count;
        }
        if (!current.entries.empty()) words.push_back(current);
    }
    std::vector<std::vector<uint64_t>> held(words.size());
    parallel_for(int(words.size()), threads_, [&](int w, int) { run_chain_word(words[w].chain, words[w].entries, held[w]); });
    std::vector<char> hit(list_.faults.size(), 0);
    for (size_t w = 0; w < words.size(); w++) {
        for (size_t e = 0; e < words[w].entries.size(); e++) {
            ChainEntry &entry = *words[w].entries[e];
            uint64_t lanes = held[w][e];
            if (entry.lane_count == 1 ? lanes != 0 : __builtin_popcountll(lanes) == 2) hit[entry.fault] = 1;
        }
    }

    // Scan enable faults: a pair of machines for each chain that the fault reaches, split on that chain's last
    // flop with its SE held at 0, or one machine from the unknown start where no flop is reached
    std::vector<Reach> reaches(enable.size());
    parallel_for(int(enable.size()), threads_, [&](int i, int) { reaches[i] = enable_reach(enable[i]); });
    std::vector<std::vector<Machine>> enable_words;
    std::vector<Machine> current;
    int lanes = 0;
    // Faults near each other on a chain share a word, so that its uncertain flops overlap and it ends early
    std::vector<std::pair<long, int>> order;
    for (size_t i = 0; i < enable.size(); i++) {
        long key = long(design_.chains.size()) << 32;
        for (int flop : reaches[i].flops) {
            const Flop &f = design_.flops[flop];
            if (f.chain >= 0) key = std::min(key, (long(f.chain) << 32) + long(design_.max_chain - f.position));
        }
        order.push_back({key, int(i)});
    }
    std::sort(order.begin(), order.end());
    for (auto &entry : order) {
        int i = entry.second;
        const Reach &reach = reaches[i];
        std::map<int, int> last_on_chain;
        for (int flop : reach.flops) {
            const Flop &f = design_.flops[flop];
            if (f.chain < 0) continue;
            auto found = last_on_chain.find(f.chain);
            if (found == last_on_chain.end() || design_.flops[found->second].position < f.position) {
                last_on_chain[f.chain] = flop;
            }
        }
        // A passing chain test would leave the last reached flop and everything after it fault-free during the
        // unload, so a D that differs from SI there in the fault-free shift proves the fault, where D reads no
        // other flop that the fault leaves unknown
        bool proved = false;
        for (auto &[chain, flop] : last_on_chain) {
            if (proof_time_[flop] < 0) continue;
            std::vector<char> unknown(design_.flops.size(), 0);
            for (int f : reach.uncertain) {
                const Flop &other = design_.flops[f];
                if (other.chain != chain || other.position < design_.flops[flop].position) unknown[f] = 1;
            }
            bool clean = true;
            for (int f : data_support(flop)) clean = clean && !unknown[f];
            if (clean) proved = true;
        }
        if (proved) {
            hit[enable[i]] = 1;
            tally(test_.enable_proofs);
            continue;
        }
        std::vector<Machine> mine;
        if (last_on_chain.empty()) {
            Machine machine;
            machine.fault = enable[i];
            machine.reach = &reach;
            mine.push_back(machine);
        }
        int proof = 0;
        for (auto &[chain, flop] : last_on_chain) {
            // Split on the chain's last reached flop and on every unknown flop that its D reads
            std::vector<int> split = {flop};
            std::vector<char> uncertain(design_.flops.size(), 0);
            for (int f : reach.uncertain) uncertain[f] = 1;
            for (int f : data_support(flop)) {
                if (f != flop && uncertain[f]) split.push_back(f);
            }
            if (split.size() > 5) split.resize(1);
            int position = design_.flops[flop].position;
            int time = design_.max_chain - std::max(0, 7 - position);
            for (int combination = 0; combination < (1 << split.size()); combination++) {
                Machine machine;
                machine.fault = enable[i];
                machine.proof = proof;
                machine.split_time = time;
                machine.split_flop = flop;
                for (size_t b = 0; b < split.size(); b++) machine.split.push_back({split[b], uint8_t(combination >> b & 1)});
                machine.reach = &reach;
                mine.push_back(machine);
            }
            proof++;
            if (mine.size() > 31) break;
        }
        if (lanes + int(mine.size()) > 63) {
            enable_words.push_back(current);
            current.clear();
            lanes = 0;
        }
        for (auto &machine : mine) {
            machine.lane = lanes++;
            current.push_back(machine);
        }
    }
    if (!current.empty()) enable_words.push_back(current);
    std::vector<uint64_t> enable_hits(enable_words.size(), 0);
    parallel_for(int(enable_words.size()), threads_, [&](int w, int thread) {
        enable_hits[w] = run_enable_word(enable_words[w], scratch[thread], nullptr, false);
    });
    for (size_t w = 0; w < enable_words.size(); w++) {
        std::map<std::pair<int, int>, bool> proofs;
        for (const Machine &machine : enable_words[w]) {
            bool seen = enable_hits[w] >> machine.lane & 1;
            auto key = std::make_pair(machine.fault, machine.proof);
            auto found = proofs.find(key);
            if (found == proofs.end()) proofs[key] = seen;
            else found->second = found->second && seen;
        }
        for (auto &[key, seen] : proofs) {
            if (seen) hit[key.first] = 1;
        }
    }
    for (size_t f = 0; f < list_.faults.size(); f++) {
        if (!hit[f]) continue;
        list_.faults[f].result = Class::DS;
        if (recheck_) {
            list_.faults[f].next_load = true;
            test_.behind_detected++;
        }
    }
    if (!recheck_) test_.simulated = test_.stuck_faults + test_.clock_faults + test_.enable_faults;
    return true;
}

}  // namespace

bool simulate_chain_test(const Design &design, FaultList &list, ChainTest &test, int threads, std::string &error) {
    ChainTestSimulator simulator(design, list, test, threads, false);
    return simulator.run(error);
}

bool recheck_chain_test(const Design &design, FaultList &list, ChainTest &test, const Pattern &next, int threads,
                        std::string &error) {
    // A chain shorter than the longest takes 0 on the first edges, as in every load
    int edges = design.max_chain;
    test.behind.clear();
    for (size_t c = 0; c < design.chains.size(); c++) {
        std::string load = chain_load(design, next, int(c));
        test.behind.push_back(std::string(size_t(edges) - load.size(), '0') + load);
    }
    ChainTestSimulator simulator(design, list, test, threads, true);
    return simulator.run(error);
}

}  // namespace atpg
