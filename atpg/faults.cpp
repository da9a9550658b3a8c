#include "faults.h"

#include <algorithm>
#include <map>
#include <numeric>

namespace atpg {

const char *class_name(Class value) {
    static const char *names[] = {"--", "DC", "DS", "UT", "UU", "UB", "UR", "NC", "NO", "ND", "AB"};
    return names[int(value)];
}

bool untestable(Class value) {
    return value == Class::UT || value == Class::UU || value == Class::UB || value == Class::UR;
}

bool detected(Class value) { return value == Class::DC || value == Class::DS; }

namespace {

struct UnionFind {
    std::vector<int> parent;
    explicit UnionFind(size_t size) : parent(size) { std::iota(parent.begin(), parent.end(), 0); }
    int find(int x) {
        while (parent[x] != x) {
            parent[x] = parent[parent[x]];
            x = parent[x];
        }
        return x;
    }
    void join(int a, int b) {
        a = find(a);
        b = find(b);
        if (a != b) parent[std::max(a, b)] = std::min(a, b);
    }
};

}  // namespace

void FaultList::build(const Design &design) {
    size_t count = design.pins.size() * 2;
    uncollapsed = long(count);
    UnionFind classes(count);
    auto id = [](int pin, int value) { return pin * 2 + value; };

    // Equivalences inside a cell: an input fault that fixes the output, and input faults with one faulty function
    for (const Instance &instance : design.instances) {
        const LibraryCell *cell = instance.cell;
        if (cell->kind == CellKind::Combinational) {
            const Function &f = cell->function;
            int out = instance.first_pin + cell->output;
            std::map<uint64_t, int> same;
            for (int k = 0; k < f.inputs; k++) {
                for (int v = 0; v < 2; v++) {
                    uint64_t faulty = 0;
                    for (unsigned m = 0; m < (1u << f.inputs); m++) {
                        unsigned forced = v ? (m | 1u << k) : (m & ~(1u << k));
                        if (f.at(forced)) faulty |= 1ull << m;
                    }
                    int fault = id(instance.first_pin + cell->inputs[k], v);
                    if (faulty == 0) classes.join(fault, id(out, 0));
                    else if (faulty == table_mask(f.inputs)) classes.join(fault, id(out, 1));
                    auto found = same.find(faulty);
                    if (found == same.end()) same.emplace(faulty, fault);
                    else classes.join(fault, found->second);
                }
            }
        } else if (cell->kind == CellKind::ClockGate) {
            auto pin = [&](const char *name) { return instance.first_pin + cell->pin(name); };
            classes.join(id(pin("ENA"), 1), id(pin("SE"), 1));
            classes.join(id(pin("CLK"), 0), id(pin("GCLK"), 0));
        }
    }

    // A net with one load: its driver's output and that load's input are one fault
    for (const Net &net : design.nets) {
        if (net.driver >= 0 && net.loads.size() == 1 && net.output_ports.empty()) {
            for (int v = 0; v < 2; v++) classes.join(id(net.driver, v), id(net.loads[0], v));
        }
    }

    // Representatives: an output pin where the class has one, else its first pin
    std::vector<int> best(count, -1);
    std::vector<int> size(count, 0);
    for (size_t f = 0; f < count; f++) {
        int root = classes.find(int(f));
        size[root]++;
        int pin = int(f / 2);
        int current = best[root];
        bool output = design.library_pin(pin).output;
        if (current < 0) {
            best[root] = int(f);
        } else {
            bool current_output = design.library_pin(current / 2).output;
            if (output && !current_output) best[root] = int(f);
        }
    }
    std::vector<int> representatives;
    for (size_t f = 0; f < count; f++) {
        if (classes.find(int(f)) == int(f)) representatives.push_back(best[f]);
    }
    std::sort(representatives.begin(), representatives.end());
    std::vector<int> index_of(count, -1);
    faults.clear();
    for (int r : representatives) {
        Fault fault;
        fault.pin = r / 2;
        fault.value = uint8_t(r % 2);
        fault.members = size[classes.find(r)];
        fault.kind = design.pin_kinds[fault.pin];
        index_of[classes.find(r)] = int(faults.size());
        faults.push_back(fault);
    }
    fault_of.assign(count, -1);
    for (size_t f = 0; f < count; f++) fault_of[f] = index_of[classes.find(int(f))];
}

std::vector<Site> FaultList::sites(const Design &design, int fault) const {
    const Fault &f = faults[fault];
    std::vector<Site> list;
    for (int s = design.site_first[f.pin]; s < design.site_first[f.pin + 1]; s++) {
        Site site = design.sites[s];
        site.value = site.value == 2 ? f.value : site.value;
        list.push_back(site);
    }
    return list;
}

// Unused, tied and blocked faults, from the structure and the tie cells alone
void FaultList::structural(const Design &design) {
    size_t count = design.nodes.size();

    // Values under the tie cells, with the protocol's shift-mode constants taken as unknown
    std::vector<Word> tied(count, word_x);
    for (int n : design.order) {
        const Node &node = design.nodes[n];
        if (node.op == SourceZero || node.op == SourceOne) {
            tied[n] = node.owner == -2 ? word_x : constant_word(node.op == SourceOne);
        } else if (node.op == Gate || node.op == AsyncLoad) {
            Word in[MAX_INPUTS];
            for (int k = 0; k < node.input_count; k++) in[k] = tied[design.input(n, k)];
            tied[n] = node.op == Gate ? evaluate(design.functions[node.function], in) : evaluate_load(in);
        }
    }

    // Paths to an observation point, and paths not closed by a tie
    std::vector<char> reach(count, 0), open(count, 0);
    auto blocked = [&](int consumer, int k) {
        const Node &node = design.nodes[consumer];
        Word in[MAX_INPUTS];
        for (int j = 0; j < node.input_count; j++) in[j] = j == k ? word_x : tied[design.input(consumer, j)];
        Word out = node.op == Gate ? evaluate(design.functions[node.function], in) : evaluate_load(in);
        return (out.one | out.zero) != 0;
    };
    for (auto it = design.order.rbegin(); it != design.order.rend(); ++it) {
        int n = *it;
        const Node &node = design.nodes[n];
        if (node.observe != ObserveNone) {
            reach[n] = open[n] = 1;
        }
        for (int e = design.fanout_first[n]; e < design.fanout_first[n + 1]; e++) {
            int consumer = design.fanout[e];
            if (reach[consumer]) reach[n] = 1;
            if (open[consumer]) {
                for (int k = 0; k < design.nodes[consumer].input_count; k++) {
                    if (design.input(consumer, k) == n && !blocked(consumer, k)) open[n] = 1;
                }
            }
        }
    }

    for (size_t f = 0; f < faults.size(); f++) {
        Fault &fault = faults[f];
        bool any_reach = false, any_open = false, all_tied = true;
        for (const Site &site : sites(design, int(f))) {
            Word value = site.input < 0 ? tied[site.node] : tied[design.input(site.node, site.input)];
            bool reached = site.input < 0 ? reach[site.node] : reach[site.node] != 0;
            bool opened = site.input < 0 ? open[site.node] : (open[site.node] && !blocked(site.node, site.input));
            any_reach |= reached;
            any_open |= opened;
            if (!(site.value ? value.one & 1 : value.zero & 1)) all_tied = false;
        }
        if (!any_reach) fault.result = Class::UU;
        else if (all_tied) fault.result = Class::UT;
        else if (!any_open) fault.result = Class::UB;
    }
}

}  // namespace atpg
