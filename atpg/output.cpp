#include "output.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>

#include "sim.h"

namespace atpg {

Summary summarize(const FaultList &list) {
    Summary summary;
    for (const Fault &fault : list.faults) {
        summary.counts[int(fault.result)]++;
        summary.members[int(fault.result)] += fault.members;
    }
    summary.total = long(list.faults.size());
    summary.total_members = list.uncollapsed;
    long found = summary.counts[int(Class::DC)] + summary.counts[int(Class::DS)];
    long found_members = summary.members[int(Class::DC)] + summary.members[int(Class::DS)];
    long untestable_count = 0, untestable_members = 0;
    for (int c = 0; c < int(Class::Count); c++) {
        if (untestable(Class(c))) {
            untestable_count += summary.counts[c];
            untestable_members += summary.members[c];
        }
    }
    auto share = [](long part, long whole) { return whole > 0 ? 100.0 * double(part) / double(whole) : 0.0; };
    summary.test_coverage = share(found, summary.total - untestable_count);
    summary.fault_coverage = share(found, summary.total);
    summary.test_coverage_uncollapsed = share(found_members, summary.total_members - untestable_members);
    summary.fault_coverage_uncollapsed = share(found_members, summary.total_members);
    summary.aborted_share = share(summary.counts[int(Class::AB)], summary.total);
    return summary;
}

static char bit_char(const Word &w, int lane) {
    if (w.one >> lane & 1) return '1';
    if (w.zero >> lane & 1) return '0';
    return 'X';
}

static uint64_t mix(uint64_t x) {
    x ^= x >> 33;
    x *= 0xff51afd7ed558ccdull;
    x ^= x >> 33;
    x *= 0xc4ceb9fe1a85ec53ull;
    return x ^ (x >> 33);
}

bool write_patterns(const std::string &path, const Design &design, const ChainTest &test,
                    const std::vector<Pattern> &patterns, const RunFacts &facts, const FaultList &list,
                    const std::string &sample_path, std::string &error) {
    std::ofstream out(path);
    if (!out) {
        error = "cannot write " + path;
        return false;
    }
    const Options &options = design.options;
    out << "# stuck-at patterns of the project's own generator (seed " << facts.settings.seed << ") for " << facts.netlist
        << "\n";
    out << "format mstg-patterns 1\n";
    out << "netlist " << facts.netlist << " sha256 " << facts.digest << "\n";
    out << "scan_enable " << options.scan_enable << "\n";
    out << "clocks";
    for (auto &clock : options.clocks) out << " " << clock;
    out << "\nresets";
    for (auto &reset : options.resets) out << " " << reset;
    out << "\n";
    for (size_t c = 0; c < design.chains.size(); c++) {
        const Chain &chain = design.chains[c];
        out << "chain " << c << " " << design.ports[chain.scan_in].name << " " << design.ports[chain.scan_out].name << " "
            << options.clocks[chain.domain] << " " << chain.flops.size() << "\n";
    }
    out << "inputs " << design.inputs.size();
    for (int b : design.inputs) out << " " << design.ports[b].name;
    out << "\noutputs " << design.outputs.size();
    for (int b : design.outputs) out << " " << design.ports[b].name;
    out << "\npatterns " << patterns.size() + 1 << "\n";
    out << "pattern 0 chain\n";
    for (size_t c = 0; c < design.chains.size(); c++) out << "load " << c << " " << test.load[c] << "\n";
    for (size_t c = 0; c < design.chains.size(); c++) out << "unload " << c << " " << test.unload[c] << "\n";

    // Sample: up to two faults of each class and cell type, picked by a hash of the seed
    std::map<std::pair<int, std::string>, std::vector<int>> groups;
    for (size_t f = 0; f < list.faults.size(); f++) {
        const Fault &fault = list.faults[f];
        const std::string &cell = design.instances[design.pins[fault.pin].instance].cell->name;
        groups[{int(fault.result), cell}].push_back(int(f));
    }
    std::vector<int> sample;
    for (auto &[key, members] : groups) {
        std::vector<std::pair<uint64_t, int>> ranked;
        for (int f : members) {
            ranked.push_back({mix(facts.settings.seed * 0x9e3779b97f4a7c15ull + uint64_t(f)), f});
        }
        std::sort(ranked.begin(), ranked.end());
        for (size_t i = 0; i < ranked.size() && i < 2; i++) sample.push_back(ranked[i].second);
    }
    std::sort(sample.begin(), sample.end());
    std::vector<std::vector<int>> exciting(sample.size()), quiet(sample.size());

    Simulator simulator(design);
    Scratch scratch;
    scratch.size(design);
    std::vector<int> po_nodes;
    for (size_t n = 0; n < design.nodes.size(); n++) {
        if (design.nodes[n].observe == ObserveOutput) po_nodes.push_back(int(n));
    }
    std::vector<int> po_node_of(design.ports.size(), -1);
    for (int n : po_nodes) po_node_of[design.nodes[n].owner] = n;
    for (size_t start = 0; start < patterns.size(); start += 64) {
        std::vector<const Pattern *> batch;
        for (size_t p = start; p < std::min(patterns.size(), start + 64); p++) batch.push_back(&patterns[p]);
        simulator.load(batch);
        simulator.run();
        for (size_t s = 0; s < sample.size(); s++) {
            const Fault &fault = list.faults[sample[s]];
            if (exciting[s].size() >= 2 || detected(fault.result) || fault.shift_effect) continue;

            std::vector<Site> sites = list.sites(design, sample[s]);
            uint64_t active = 0;
            for (const Site &site : sites) {
                Word at = site.input < 0 ? simulator.good[site.node] : simulator.good[design.input(site.node, site.input)];
                active |= differs(at, constant_word(site.value));
            }
            active &= simulator.lanes;

            // Only patterns on which the fault leaves every known bit known and unchanged
            uint64_t possible = 0;
            uint64_t seen = simulator.propagate(sites, observe_capture, scratch, &possible);
            uint64_t calm = simulator.lanes & ~(seen | possible);
            active &= calm;
            while (calm && quiet[s].size() < 2) {
                quiet[s].push_back(int(start) + __builtin_ctzll(calm) + 1);
                calm &= calm - 1;
            }
            while (active && exciting[s].size() < 2) {
                exciting[s].push_back(int(start) + __builtin_ctzll(active) + 1);
                active &= active - 1;
            }
        }
        for (size_t lane = 0; lane < batch.size(); lane++) {
            const Pattern &pattern = *batch[lane];
            out << "pattern " << start + lane + 1 << " capture " << options.clocks[pattern.domain] << "\n";
            for (size_t c = 0; c < design.chains.size(); c++) {
                out << "load " << c << " " << chain_load(design, pattern, int(c)) << "\n";
            }
            std::string inputs, resets, outputs;
            for (uint8_t v : pattern.inputs) inputs += char('0' + v);
            for (uint8_t v : pattern.resets) resets += char('0' + v);
            for (int b : design.outputs) outputs += bit_char(simulator.good[po_node_of[b]], int(lane));
            out << "inputs " << inputs << "\nresets " << resets << "\noutputs " << outputs << "\n";
            for (size_t c = 0; c < design.chains.size(); c++) {
                const Chain &chain = design.chains[c];
                int length = int(chain.flops.size());
                std::string unload(length, 'X');
                for (int k = 0; k < length; k++) {
                    const Flop &flop = design.flops[chain.flops[length - 1 - k]];
                    char value = bit_char(simulator.good[flop.capture_node], int(lane));
                    if (value != 'X' && flop.out_parity) value = value == '0' ? '1' : '0';
                    unload[k] = value;
                }
                out << "unload " << c << " " << unload << "\n";
            }
        }
    }
    out << "end\n";
    out.close();
    if (!out) {
        error = "write of " + path + " failed";
        return false;
    }

    std::ofstream samples(sample_path);
    if (!samples) {
        error = "cannot write " + sample_path;
        return false;
    }
    samples << "# " << sample.size() << " faults, up to two of each class and cell type, seed " << facts.settings.seed
            << "\n";
    samples << "format mstg-faults 1\n";
    for (size_t s = 0; s < sample.size(); s++) {
        const Fault &fault = list.faults[sample[s]];
        const Pin &pin = design.pins[fault.pin];
        samples << "fault " << sample[s] << " " << design.instances[pin.instance].name << " "
                << design.library_pin(fault.pin).name << " " << int(fault.value) << " " << class_name(fault.result) << " ";
        // A fault that changes the shift is judged on the chain test alone, whose unload the pattern simulation
        // runs with pattern 1 loading behind it, since the capture model cannot follow what such a fault loads
        if (fault.result == Class::DC) {
            samples << fault.pattern;
        } else if (fault.shift_effect && !patterns.empty() && (fault.next_load || !detected(fault.result))) {
            samples << 0;
        } else if (fault.result == Class::DS) {
            samples << 0;
        } else {
            samples << 0;
            for (int p : exciting[s].empty() ? quiet[s] : exciting[s]) samples << "," << p;
        }
        samples << "\n";
    }
    samples.close();
    if (!samples) {
        error = "write of " + sample_path + " failed";
        return false;
    }
    return true;
}

bool write_fault_list(const std::string &path, const Design &design, const FaultList &list, std::string &error) {
    std::ofstream out(path);
    if (!out) {
        error = "cannot write " + path;
        return false;
    }
    out << "# collapsed stuck-at faults: id, instance, pin, stuck value, class, detecting pattern, kind, unit, "
           "equivalent faults\n";
    for (size_t f = 0; f < list.faults.size(); f++) {
        const Fault &fault = list.faults[f];
        const Instance &instance = design.instances[design.pins[fault.pin].instance];
        std::string kind = kind_name(fault.kind);
        std::replace(kind.begin(), kind.end(), ' ', '_');
        out << f << " " << instance.name << " " << design.library_pin(fault.pin).name << " " << int(fault.value) << " "
            << class_name(fault.result) << " ";
        if (fault.result == Class::DC) out << fault.pattern;
        else if (fault.result == Class::DS) out << 0;
        else out << "-";
        out << " " << kind << " " << design.units[instance.unit] << " " << fault.members << "\n";
    }
    out.close();
    if (!out) {
        error = "write of " + path + " failed";
        return false;
    }
    return true;
}

static std::string percent(double value) {
    char text[32];
    snprintf(text, sizeof text, "%.2f%%", value);
    return text;
}

static std::string padded(const std::string &text, size_t width) {
    return text.size() >= width ? text + " " : text + std::string(width - text.size(), ' ');
}

static std::string right(long value, size_t width) {
    std::string text = std::to_string(value);
    return text.size() >= width ? text : std::string(width - text.size(), ' ') + text;
}

bool write_report(const std::string &path, const Design &design, const FaultList &list, const ChainTest &test,
                  const std::vector<Pattern> &patterns, const Statistics &statistics, const RunFacts &facts,
                  const Summary &summary, std::string &error) {
    std::ostringstream out;
    const Options &options = design.options;
    out << "Stuck-at faults and patterns of " << facts.netlist << "\n";
    out << "netlist sha256 " << facts.digest << "\n\n";

    long connected = 0;
    for (auto &pin : design.pins) connected += pin.net >= 0;
    out << "Netlist\n";
    out << "  cells " << design.instances.size() << " (physical cells without pins left out: " << facts.physical_cells
        << "), pins " << design.pins.size() << " (" << connected << " connected), nets " << design.nets.size() << "\n";
    int spares = 0;
    for (auto &instance : design.instances) spares += instance.spare;
    int scan_flops = 0, async_flops = 0, memories = 0;
    for (auto &flop : design.flops) (flop.asynchronous ? async_flops : scan_flops)++;
    for (auto &instance : design.instances) memories += instance.cell->kind == CellKind::Memory;
    out << "  scan flops " << scan_flops << " (" << design.chain_flops << " on chains), asynchronous flops "
        << async_flops << ", clock gates " << design.gates.size() << ", SRAMs " << memories << ", spare cells " << spares
        << "\n";
    out << "  primary inputs " << design.inputs.size() << ", primary outputs " << design.outputs.size() << "\n";
    if (!design.off_chain.empty()) {
        out << "  scan flops neither on a chain nor spares (their captures are not observed): " << design.off_chain.size()
            << ", first " << design.off_chain[0] << "\n";
    }
    out << "\n";

    out << "Chains\n";
    out << "  chain  clock    flops  inversions  scan_in       scan_out\n";
    for (size_t c = 0; c < design.chains.size(); c++) {
        const Chain &chain = design.chains[c];
        int inverters = 0;
        for (auto &list_of : chain.link_inversions) {
            for (int v : list_of) inverters += v;
        }
        out << "  " << padded(std::to_string(c), 7) << padded(options.clocks[chain.domain], 9)
            << padded(std::to_string(chain.flops.size()), 7) << padded(std::to_string(int(chain.flops.size()) + inverters), 12)
            << padded(design.ports[chain.scan_in].name, 14) << design.ports[chain.scan_out].name << "\n";
    }
    out << "\n";

    out << "Clocks\n";
    for (size_t d = 0; d < options.clocks.size(); d++) {
        int flops = 0, ungated = 0, gates = 0;
        for (auto &flop : design.flops) {
            if (flop.domain == int(d)) {
                flops++;
                ungated += flop.gate < 0;
            }
        }
        for (auto &gate : design.gates) gates += gate.domain == int(d);
        out << "  " << padded(options.clocks[d], 8) << flops << " flops, " << ungated << " ungated, " << gates
            << " clock gates\n";
    }
    int clock_buffers = 0;
    for (auto &instance : design.instances) clock_buffers += instance.clock;
    out << "  clock buffers on all three trees: " << clock_buffers << "\n\n";
    out << "  clock gate                                                clock   above                      flops  SRAM clocks\n";
    for (auto &gate : design.gates) {
        std::string above = gate.parent >= 0 ? design.instances[design.gates[gate.parent].instance].name : "-";
        std::string memories_below;
        for (auto &name : gate.memory_names) memories_below += (memories_below.empty() ? "" : " ") + name;
        out << "  " << padded(design.instances[gate.instance].name, 58) << padded(options.clocks[gate.domain], 8)
            << padded(above, 27) << padded(std::to_string(gate.flops), 7) << (memories_below.empty() ? "-" : memories_below)
            << "\n";
    }
    out << "\n";

    out << "Reset synchronizers\n";
    for (auto &sync : design.syncs) {
        out << "  " << padded(sync.name, 14) << padded(options.resets[sync.reset], 14) << padded(options.clocks[sync.domain], 8);
        for (int f : sync.flops) out << " " << design.instances[design.flops[f].instance].name;
        out << "\n";
    }
    out << "\n";

    out << "Faults\n";
    out << "  stuck-at 0 and 1 on every cell pin: " << list.uncollapsed << " faults, " << list.faults.size()
        << " after collapsing equivalent faults (ports are not counted)\n\n";
    static const char *meaning[] = {"", "detected by a capture pattern", "detected by the chain test", "tied",
                                    "unused", "blocked", "redundant", "no control point (SRAM outputs)",
                                    "no observation point (SRAM inputs)", "not detected otherwise", "aborted"};
    out << "  class  collapsed  uncollapsed  meaning\n";
    for (int c = 1; c < int(Class::Count); c++) {
        out << "  " << padded(class_name(Class(c)), 7) << right(summary.counts[c], 9) << "  " << right(summary.members[c], 11)
            << "  " << meaning[c] << "\n";
    }
    if (summary.counts[0]) out << "  open   " << summary.counts[0] << " (left without a class, an error)\n";
    out << "  all    " << right(summary.total, 9) << "  " << right(summary.total_members, 11) << "\n\n";
    out << "  test coverage " << percent(summary.test_coverage) << ", fault coverage " << percent(summary.fault_coverage)
        << " (uncollapsed " << percent(summary.test_coverage_uncollapsed) << " and "
        << percent(summary.fault_coverage_uncollapsed) << ")\n";
    out << "  aborted " << summary.counts[int(Class::AB)] << " of " << summary.total << " (" << percent(summary.aborted_share)
        << ", at most 1.00%)\n\n";

    std::vector<int> per_clock(options.clocks.size(), 0);
    for (auto &pattern : patterns) per_clock[pattern.domain]++;
    out << "Patterns\n";
    out << "  " << patterns.size() + 1 << " patterns: the chain test and " << patterns.size() << " capture patterns (";
    for (size_t d = 0; d < options.clocks.size(); d++) out << (d ? ", " : "") << per_clock[d] << " on " << options.clocks[d];
    out << ")\n";
    out << "  " << statistics.random_patterns << " kept from " << statistics.random_batches << " batches of 64 random patterns, "
        << statistics.search_patterns << " from the search, " << statistics.reverse_dropped
        << " dropped again by the fault simulation in reverse order\n";
    out << "  searches " << statistics.searches << " (backtrack limit " << facts.settings.backtracks << "), compaction "
        << statistics.secondary_found << " of " << statistics.secondary_searches << " (limit "
        << facts.settings.compaction_backtracks << ")\n";
    out << "  chain test simulated with " << test.simulated << " faults: " << test.stuck_faults << " on the scan path, "
        << test.clock_faults << " on the clocks, " << test.enable_faults << " scan enable stuck at 0 (" << test.enable_proofs
        << " of them shown by their D against SI in the fault-free unload)\n\n";

    out << "Checks\n";
    out << "  the capture model shifted in shift mode reproduces the chain trace's unload on every chain\n";
    out << "  structural untestable faults that the relaxed search could test: " << statistics.structural_contradictions;
    for (auto &example : statistics.contradiction_examples) out << "\n    " << example;
    out << "\n  tests found by the search that the fault simulation did not confirm: " << statistics.unconfirmed << "\n";
    out << "  faults that change the shift and pass the chain test with scan_in unknown in the unload: "
        << statistics.shift_not_detected << "\n";
    out << "    detected by the chain test with pattern 1's load behind it (counted DS): " << test.behind_detected
        << " of " << test.rechecked << " simulated again\n";
    out << "    passing it with pattern 1's load behind it (counted ND): " << test.rechecked - test.behind_detected << "\n";
    out << "  reset faults without a test that would otherwise be untestable (counted ND): " << statistics.reset_untestable
        << "\n\n";

    // Where each class lies
    const int kinds = int(Kind::Count);
    std::vector<std::vector<long>> by_kind(int(Class::Count), std::vector<long>(kinds, 0));
    std::vector<std::vector<long>> by_unit(int(Class::Count), std::vector<long>(design.units.size(), 0));
    for (auto &fault : list.faults) {
        by_kind[int(fault.result)][int(fault.kind)]++;
        by_unit[int(fault.result)][design.instances[design.pins[fault.pin].instance].unit]++;
    }
    out << "Classes by kind (collapsed faults)\n";
    out << "  " << padded("kind", 17);
    for (int c = 1; c < int(Class::Count); c++) out << "     " << class_name(Class(c)) << "  ";
    out << "\n";
    for (int k = 0; k < kinds; k++) {
        out << "  " << padded(kind_name(Kind(k)), 17);
        for (int c = 1; c < int(Class::Count); c++) out << right(by_kind[c][k], 7) << "  ";
        out << "\n";
    }
    out << "\n";
    out << "Classes by unit (collapsed faults; numbered gates and flow-added cells carry no unit in their names)\n";
    out << "  " << padded("unit", 26);
    for (int c = 1; c < int(Class::Count); c++) out << padded(class_name(Class(c)), 9);
    out << "\n";
    std::vector<int> unit_order(design.units.size());
    for (size_t u = 0; u < unit_order.size(); u++) unit_order[u] = int(u);
    std::sort(unit_order.begin(), unit_order.end(), [&](int a, int b) { return design.units[a] < design.units[b]; });
    for (int u : unit_order) {
        long total = 0;
        for (int c = 1; c < int(Class::Count); c++) total += by_unit[c][u];
        if (total == 0) continue;
        out << "  " << padded(design.units[u], 26);
        for (int c = 1; c < int(Class::Count); c++) out << padded(std::to_string(by_unit[c][u]), 9);
        out << "\n";
    }
    out << "\n";

    // Numbered gates and flow-added cells take the unit of most of their neighbours on nets of up to 16 pins,
    // repeated until no cell changes
    std::vector<int> placed(design.instances.size(), -1);
    std::vector<char> named(design.units.size(), 0);
    for (size_t u = 0; u < design.units.size(); u++) named[u] = design.units[u][0] != '(';
    for (size_t i = 0; i < design.instances.size(); i++) {
        if (named[design.instances[i].unit]) placed[i] = design.instances[i].unit;
    }
    for (int round = 0; round < 50; round++) {
        bool changed = false;
        for (size_t i = 0; i < design.instances.size(); i++) {
            const Instance &instance = design.instances[i];
            if (named[instance.unit]) continue;
            std::map<int, int> votes;
            for (size_t k = 0; k < instance.cell->pins.size(); k++) {
                int net = design.pins[instance.first_pin + k].net;
                if (net < 0) continue;
                const Net &n = design.nets[net];
                if (n.loads.size() + 1 > 16) continue;
                if (n.driver >= 0 && placed[design.pins[n.driver].instance] >= 0) votes[placed[design.pins[n.driver].instance]]++;
                for (int load : n.loads) {
                    int other = design.pins[load].instance;
                    if (other != int(i) && placed[other] >= 0) votes[placed[other]]++;
                }
            }
            int best = -1, most = 0;
            for (auto &[unit, count] : votes) {
                if (count > most) {
                    most = count;
                    best = unit;
                }
            }
            if (best >= 0 && best != placed[i]) {
                placed[i] = best;
                changed = true;
            }
        }
        if (!changed) break;
    }
    std::vector<std::vector<long>> by_place(int(Class::Count), std::vector<long>(design.units.size() + 1, 0));
    for (auto &fault : list.faults) {
        int where = placed[design.pins[fault.pin].instance];
        by_place[int(fault.result)][where < 0 ? design.units.size() : size_t(where)]++;
    }
    out << "Classes by unit, with numbered gates and flow-added cells given the unit of most of their neighbours\n";
    out << "  " << padded("unit", 26);
    for (int c = 1; c < int(Class::Count); c++) out << padded(class_name(Class(c)), 9);
    out << "\n";
    std::vector<int> place_order(unit_order);
    place_order.push_back(int(design.units.size()));
    for (int u : place_order) {
        long total = 0;
        for (int c = 1; c < int(Class::Count); c++) total += by_place[c][u];
        if (total == 0) continue;
        out << "  " << padded(u < int(design.units.size()) ? design.units[u] : "(no neighbour with a unit)", 26);
        for (int c = 1; c < int(Class::Count); c++) out << padded(std::to_string(by_place[c][u]), 9);
        out << "\n";
    }
    out << "\n";

    out << "Run\n";
    out << "  seed " << facts.settings.seed << ", threads " << facts.settings.threads << "\n";
    out << "  read " << int(facts.seconds_read) << " s, chain test " << int(statistics.seconds_chain) << " s, random "
        << int(statistics.seconds_random) << " s, search " << int(statistics.seconds_search) << " s, classification "
        << int(statistics.seconds_classify) << " s, total " << int(facts.seconds_total) << " s, peak memory "
        << facts.peak_kb / 1024 << " MB\n";

    std::ofstream file(path);
    file << out.str();
    file.close();
    if (!file) {
        error = "cannot write " + path;
        return false;
    }
    return true;
}

}  // namespace atpg
