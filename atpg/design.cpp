#include "design.h"

#include <algorithm>
#include <functional>
#include <map>
#include <set>
#include <unordered_map>

namespace atpg {

const char *kind_name(Kind kind) {
    switch (kind) {
    case Kind::SramInput: return "SRAM inputs";
    case Kind::SramOutput: return "SRAM outputs";
    case Kind::ClockGatePin: return "clock gate pins";
    case Kind::ClockTree: return "clock tree";
    case Kind::ScanEnable: return "scan enable";
    case Kind::ResetLogic: return "reset logic";
    case Kind::ScanPath: return "scan path";
    case Kind::TieCell: return "tie cells";
    case Kind::Spare: return "spares";
    case Kind::Logic: return "ordinary logic";
    default: return "?";
    }
}

bool is_buffer(const LibraryCell *cell) {
    return cell->kind == CellKind::Combinational && cell->function.inputs == 1 && cell->function.table == 0x2;
}

bool is_inverter(const LibraryCell *cell) {
    return cell->kind == CellKind::Combinational && cell->function.inputs == 1 && cell->function.table == 0x1;
}

static std::string base_name(const std::string &name) {
    size_t bracket = name.find('[');
    return bracket == std::string::npos ? name : name.substr(0, bracket);
}

static int bit_index(const std::string &name) {
    size_t bracket = name.find('[');
    return bracket == std::string::npos ? -1 : std::stoi(name.substr(bracket + 1));
}

static bool spare_name(const std::string &name) {
    size_t at = 0;
    while ((at = name.find("spare_g", at)) != std::string::npos) {
        size_t end = at + 7;
        while (end < name.size() && isdigit(static_cast<unsigned char>(name[end]))) end++;
        if (end > at + 7 && end < name.size() && name[end] == '_' && (at == 0 || name[at - 1] == '.')) return true;
        at++;
    }
    return false;
}

// Units: the first segment of the name, with its generate index and the instance below it
static std::string unit_name(const std::string &name) {
    size_t dot = name.find('.');
    if (dot == std::string::npos) {
        bool numbered = name.size() > 2 && name.front() == '_' && name.back() == '_';
        for (size_t i = 1; numbered && i + 1 < name.size(); i++) numbered = isdigit(static_cast<unsigned char>(name[i]));
        return numbered ? "(numbered gates)" : "(flow-added)";
    }
    std::string first = name.substr(0, dot);
    if (first.rfind("g_", 0) == 0 && first.find('[') != std::string::npos) {
        size_t second = name.find('.', dot + 1);
        if (second != std::string::npos) return name.substr(0, second);
    }
    return first;
}

bool Design::fail(std::string &error, const std::string &message) {
    if (error.empty()) error = message;
    return false;
}

bool Design::build(const NetlistText &text, const Library &library, const Options &given, std::string &error) {
    options = given;
    if (!connect(text, library, error)) return false;
    if (!trace_clocks(error)) return false;
    if (!trace_chains(error)) return false;
    if (!trace_scan_enable(error)) return false;
    if (!trace_resets(error)) return false;
    if (!build_graph(error)) return false;
    assign_kinds();
    return true;
}

bool Design::connect(const NetlistText &text, const Library &library, std::string &error) {
    std::unordered_map<std::string, int> ids;
    std::vector<std::string> names;
    std::vector<int> parent;
    auto id = [&](const std::string &name) {
        auto found = ids.find(name);
        if (found != ids.end()) return found->second;
        int index = int(names.size());
        ids.emplace(name, index);
        names.push_back(name);
        parent.push_back(index);
        return index;
    };
    std::function<int(int)> find = [&](int x) {
        while (parent[x] != x) {
            parent[x] = parent[parent[x]];
            x = parent[x];
        }
        return x;
    };

    // Ports, bit by bit in ascending index
    for (auto &port : text.ports) {
        if (port.vector) {
            int low = std::min(port.msb, port.lsb), high = std::max(port.msb, port.lsb);
            for (int bit = low; bit <= high; bit++) {
                ports.push_back({port.name + "[" + std::to_string(bit) + "]", port.output, -1});
            }
        } else {
            ports.push_back({port.name, port.output, -1});
        }
    }
    for (auto &port : ports) id(port.name);
    id("1'b0");
    id("1'b1");
    for (auto &assign : text.assigns) {
        int a = find(id(assign.first)), b = find(id(assign.second));
        if (a != b) parent[std::max(a, b)] = std::min(a, b);
    }
    for (auto &instance : text.instances) {
        for (auto &connection : instance.connections) {
            for (auto &bit : connection.bits) id(bit);
        }
    }
    std::vector<int> compact(names.size(), -1);
    for (size_t i = 0; i < names.size(); i++) {
        int root = find(int(i));
        if (compact[root] < 0) {
            compact[root] = int(nets.size());
            Net net;
            net.name = names[root];
            nets.push_back(net);
        }
        compact[i] = compact[root];
    }
    auto net_of = [&](const std::string &name) { return compact[ids.at(name)]; };
    nets[net_of("1'b0")].constant = 0;
    if (net_of("1'b1") == net_of("1'b0")) return fail(error, "an assign joins 1'b0 and 1'b1");
    nets[net_of("1'b1")].constant = 1;

    // Instances and their pins
    for (auto &text_instance : text.instances) {
        const LibraryCell *cell = library.find(text_instance.cell);
        if (!cell) {
            if (text_instance.connections.empty()) {
                physical_cells++;
                continue;
            }
            return fail(error, "line " + std::to_string(text_instance.line) + ": cell " + text_instance.cell +
                                   " of " + text_instance.name + " is in no Liberty file");
        }
        if (cell->kind == CellKind::Unsupported) {
            if (cell->pins.empty() && text_instance.connections.empty()) {
                physical_cells++;
                continue;
            }
            return fail(error, "line " + std::to_string(text_instance.line) + ": cell " + cell->name + " of " +
                                   text_instance.name + " has no model: " + cell->problem);
        }
        Instance instance;
        instance.name = text_instance.name;
        instance.cell = cell;
        instance.first_pin = int(pins.size());
        instance.spare = spare_name(instance.name);
        int index = int(instances.size());
        for (size_t k = 0; k < cell->pins.size(); k++) pins.push_back({index, int(k), -1});
        for (auto &connection : text_instance.connections) {
            std::vector<int> targets;
            int scalar = cell->pin(connection.pin);
            if (scalar >= 0) {
                targets.push_back(scalar);
            } else {
                std::string prefix = connection.pin + "[";
                for (size_t k = 0; k < cell->pins.size(); k++) {
                    if (cell->pins[k].name.rfind(prefix, 0) == 0) targets.push_back(int(k));
                }
            }
            if (targets.empty()) {
                return fail(error, "line " + std::to_string(connection.line) + ": " + instance.name + " connects pin " +
                                       connection.pin + ", which " + cell->name + " does not have");
            }
            if (connection.bits.empty()) continue;
            if (connection.bits.size() != targets.size()) {
                return fail(error, "line " + std::to_string(connection.line) + ": " + instance.name + "/" +
                                       connection.pin + " takes " + std::to_string(targets.size()) + " bits, given " +
                                       std::to_string(connection.bits.size()));
            }
            for (size_t b = 0; b < targets.size(); b++) {
                Pin &pin = pins[instance.first_pin + targets[b]];
                if (pin.net >= 0) {
                    return fail(error, "line " + std::to_string(connection.line) + ": " + instance.name + "/" +
                                           cell->pins[targets[b]].name + " is connected twice");
                }
                pin.net = net_of(connection.bits[b]);
            }
        }
        instance.unit = 0;
        instances.push_back(instance);
    }

    for (size_t p = 0; p < pins.size(); p++) {
        Pin &pin = pins[p];
        if (pin.net < 0) continue;
        Net &net = nets[pin.net];
        if (library_pin(int(p)).output) {
            if (net.driver >= 0 || net.constant >= 0) {
                return fail(error, "net " + net.name + " has two drivers, " + pin_name(int(p)) + " and " +
                                       (net.driver >= 0 ? pin_name(net.driver) : "a constant"));
            }
            net.driver = int(p);
        } else {
            net.loads.push_back(int(p));
        }
    }
    for (size_t b = 0; b < ports.size(); b++) {
        PortBit &port = ports[b];
        port.net = net_of(port.name);
        Net &net = nets[port.net];
        if (port.output) {
            net.output_ports.push_back(int(b));
        } else {
            if (net.driver >= 0 || net.constant >= 0 || net.input_port >= 0) {
                return fail(error, "input port " + port.name + " drives net " + net.name + ", which has another driver");
            }
            net.input_port = int(b);
        }
    }
    for (auto &net : nets) {
        if ((!net.loads.empty() || !net.output_ports.empty()) && net.driver < 0 && net.input_port < 0 &&
            net.constant < 0) {
            std::string load = net.loads.empty() ? ports[net.output_ports[0]].name : pin_name(net.loads[0]);
            return fail(error, "net " + net.name + " has no driver (it reaches " + load + ")");
        }
    }
    for (size_t p = 0; p < pins.size(); p++) {
        if (pins[p].net < 0 && !library_pin(int(p)).output) {
            return fail(error, "input pin " + pin_name(int(p)) + " is not connected");
        }
    }

    // Roles of the ports
    std::map<std::string, int> clock_index, reset_index;
    for (size_t i = 0; i < options.clocks.size(); i++) clock_index[options.clocks[i]] = int(i);
    for (size_t i = 0; i < options.resets.size(); i++) reset_index[options.resets[i]] = int(i);
    clocks.assign(options.clocks.size(), -1);
    resets.assign(options.resets.size(), -1);
    std::map<int, int> scan_in_bits, scan_out_bits;
    for (size_t b = 0; b < ports.size(); b++) {
        PortBit &port = ports[b];
        std::string base = base_name(port.name);
        if (!port.output && clock_index.count(port.name)) {
            port.role = Role::Clock;
            port.index = clock_index[port.name];
            clocks[port.index] = int(b);
        } else if (!port.output && reset_index.count(port.name)) {
            port.role = Role::Reset;
            port.index = reset_index[port.name];
            resets[port.index] = int(b);
        } else if (!port.output && port.name == options.scan_enable) {
            port.role = Role::ScanEnable;
            scan_enable_port = int(b);
        } else if (!port.output && base == options.scan_in && bit_index(port.name) >= 0) {
            port.role = Role::ScanIn;
            port.index = bit_index(port.name);
            scan_in_bits[port.index] = int(b);
        } else if (port.output && base == options.scan_out && bit_index(port.name) >= 0) {
            port.role = Role::ScanOut;
            port.index = bit_index(port.name);
            scan_out_bits[port.index] = int(b);
        } else if (port.output) {
            port.role = Role::Output;
            port.index = int(outputs.size());
            outputs.push_back(int(b));
        } else {
            port.role = Role::Input;
            port.index = int(inputs.size());
            inputs.push_back(int(b));
        }
    }
    for (size_t i = 0; i < clocks.size(); i++) {
        if (clocks[i] < 0) return fail(error, "no clock port " + options.clocks[i]);
    }
    for (size_t i = 0; i < resets.size(); i++) {
        if (resets[i] < 0) return fail(error, "no reset port " + options.resets[i]);
    }
    if (scan_enable_port < 0) return fail(error, "no scan enable port " + options.scan_enable);
    if (scan_in_bits.empty() || scan_in_bits.size() != scan_out_bits.size()) {
        return fail(error, "scan_in and scan_out ports do not pair up");
    }
    for (size_t c = 0; c < scan_in_bits.size(); c++) {
        if (!scan_in_bits.count(int(c)) || !scan_out_bits.count(int(c))) {
            return fail(error, "no scan port pair for chain " + std::to_string(c));
        }
        scan_ins.push_back(scan_in_bits[int(c)]);
        scan_outs.push_back(scan_out_bits[int(c)]);
    }

    // Flops
    for (size_t i = 0; i < instances.size(); i++) {
        CellKind kind = instances[i].cell->kind;
        if (kind == CellKind::ScanFlop || kind == CellKind::AsyncFlop) {
            Flop flop;
            flop.instance = int(i);
            flop.asynchronous = kind == CellKind::AsyncFlop;
            instances[i].flop = int(flops.size());
            flops.push_back(flop);
        }
    }

    std::map<std::string, int> unit_ids;
    for (auto &instance : instances) {
        std::string unit = unit_name(instance.name);
        auto found = unit_ids.find(unit);
        if (found == unit_ids.end()) {
            found = unit_ids.emplace(unit, int(units.size())).first;
            units.push_back(unit);
        }
        instance.unit = found->second;
    }
    return true;
}

static int output_pin(const Design &design, int instance) {
    const Instance &cell = design.instances[instance];
    for (size_t k = 0; k < cell.cell->pins.size(); k++) {
        if (cell.cell->pins[k].output) return cell.first_pin + int(k);
    }
    return -1;
}

static int named_pin(const Design &design, int instance, const std::string &name) {
    int k = design.instances[instance].cell->pin(name);
    return k < 0 ? -1 : design.instances[instance].first_pin + k;
}

static bool memory_clock(const std::string &pin) {
    return pin == "clk" || pin == "rclk" || pin == "wclk";
}

bool Design::trace_clocks(std::string &error) {
    std::vector<char> reached(nets.size(), 0);
    for (size_t d = 0; d < clocks.size(); d++) {
        std::vector<std::pair<int, int>> stack = {{ports[clocks[d]].net, -1}};
        while (!stack.empty()) {
            auto [net_id, gate] = stack.back();
            stack.pop_back();
            const Net &net = nets[net_id];
            if (reached[net_id]) return fail(error, "clock net " + net.name + " is reached twice");
            reached[net_id] = 1;
            if (!net.output_ports.empty()) {
                return fail(error, "clock net " + net.name + " reaches output port " + ports[net.output_ports[0]].name);
            }
            for (int load : net.loads) {
                int index = pins[load].instance;
                Instance &instance = instances[index];
                const std::string &pin = library_pin(load).name;
                CellKind kind = instance.cell->kind;
                if (is_buffer(instance.cell)) {
                    if (instance.clock) return fail(error, "clock buffer " + instance.name + " is reached twice");
                    instance.clock = true;
                    int out = output_pin(*this, index);
                    if (pins[out].net >= 0) stack.push_back({pins[out].net, gate});
                } else if (is_inverter(instance.cell)) {
                    return fail(error, "clock of " + options.clocks[d] + " passes inverter " + instance.name +
                                           ", which the capture model does not take");
                } else if (kind == CellKind::ClockGate && pin == "CLK") {
                    if (instance.gate >= 0) return fail(error, "clock gate " + instance.name + " is reached twice");
                    instance.gate = int(gates.size());
                    ClockGate record;
                    record.instance = index;
                    record.domain = int(d);
                    record.parent = gate;
                    gates.push_back(record);
                    int out = named_pin(*this, index, "GCLK");
                    if (pins[out].net >= 0) stack.push_back({pins[out].net, instance.gate});
                } else if ((kind == CellKind::ScanFlop || kind == CellKind::AsyncFlop) && pin == "CLK") {
                    Flop &flop = flops[instance.flop];
                    flop.domain = int(d);
                    flop.gate = gate;
                    if (gate >= 0) gates[gate].flops++;
                } else if (kind == CellKind::Memory && memory_clock(pin)) {
                    if (gate >= 0) {
                        gates[gate].memory_pins++;
                        gates[gate].memory_names.push_back(instance.name + "/" + pin);
                    }
                } else {
                    return fail(error, "clock net " + net.name + " of " + options.clocks[d] + " reaches " +
                                           pin_name(load) + ", which is not a clock pin");
                }
            }
        }
    }
    for (auto &flop : flops) {
        if (flop.domain < 0) {
            return fail(error, "flop " + instances[flop.instance].name + " takes its clock from no clock port");
        }
    }
    for (auto &instance : instances) {
        if (instance.cell->kind == CellKind::ClockGate && instance.gate < 0) {
            return fail(error, "clock gate " + instance.name + " takes its clock from no clock port");
        }
        if (instance.cell->kind == CellKind::Memory) {
            for (size_t k = 0; k < instance.cell->pins.size(); k++) {
                const std::string &pin = instance.cell->pins[k].name;
                if (memory_clock(pin) && !reached[pins[instance.first_pin + k].net]) {
                    return fail(error, "SRAM clock pin " + instance.name + "/" + pin + " takes no clock port");
                }
            }
        }
    }
    return true;
}

bool Design::trace_chains(std::string &error) {
    for (size_t c = 0; c < scan_outs.size(); c++) {
        Chain chain;
        chain.scan_in = scan_ins[c];
        chain.scan_out = scan_outs[c];
        std::vector<int> flops_back;
        std::vector<std::vector<int>> segments(1), inversions(1);
        std::set<int> seen;
        int net_id = ports[chain.scan_out].net;
        for (;;) {
            if (!seen.insert(net_id).second) return fail(error, "chain " + std::to_string(c) + " loops");
            const Net &net = nets[net_id];
            if (net.input_port >= 0) {
                if (net.input_port != chain.scan_in) {
                    return fail(error, "chain " + std::to_string(c) + " reaches port " + ports[net.input_port].name +
                                           ", not " + ports[chain.scan_in].name);
                }
                break;
            }
            if (net.driver < 0) return fail(error, "chain " + std::to_string(c) + " reaches undriven net " + net.name);
            int index = pins[net.driver].instance;
            Instance &instance = instances[index];
            const std::string &pin = library_pin(net.driver).name;
            if (is_buffer(instance.cell) || is_inverter(instance.cell)) {
                segments.back().push_back(index);
                inversions.back().push_back(is_inverter(instance.cell) ? 1 : 0);
                net_id = pins[instance.first_pin + instance.cell->inputs[0]].net;
            } else if (instance.cell->kind == CellKind::ScanFlop && pin == "QN") {
                Flop &flop = flops[instance.flop];
                if (flop.chain >= 0) {
                    return fail(error, "flop " + instance.name + " is on chains " + std::to_string(flop.chain) +
                                           " and " + std::to_string(c));
                }
                flop.chain = int(c);
                flops_back.push_back(instance.flop);
                segments.emplace_back();
                inversions.emplace_back();
                net_id = pins[named_pin(*this, index, "SI")].net;
            } else {
                return fail(error, "chain " + std::to_string(c) + " reaches " + pin_name(net.driver) +
                                       ", which is neither a buffer, an inverter nor a scan flop");
            }
        }
        int length = int(flops_back.size());
        if (length == 0) return fail(error, "chain " + std::to_string(c) + " holds no flop");
        chain.flops.assign(flops_back.rbegin(), flops_back.rend());
        chain.links.resize(length + 1);
        chain.link_inversions.resize(length + 1);
        for (int i = 0; i < length; i++) {
            auto &segment = segments[length - i];
            auto &inverted = inversions[length - i];
            chain.links[i].assign(segment.rbegin(), segment.rend());
            chain.link_inversions[i].assign(inverted.rbegin(), inverted.rend());
        }
        chain.links[length].assign(segments[0].rbegin(), segments[0].rend());
        chain.link_inversions[length].assign(inversions[0].rbegin(), inversions[0].rend());

        std::vector<int> link_parity(length + 1, 0);
        for (int i = 0; i <= length; i++) {
            for (int v : chain.link_inversions[i]) link_parity[i] ^= v;
        }
        int before = 0;
        for (int i = 0; i < length; i++) {
            before ^= link_parity[i];
            Flop &flop = flops[chain.flops[i]];
            flop.position = i;
            flop.in_parity = (before + i) & 1;
        }
        int after = link_parity[length];
        for (int i = length - 1; i >= 0; i--) {
            Flop &flop = flops[chain.flops[i]];
            flop.out_parity = (after + (length - 1 - i)) & 1;
            after ^= link_parity[i];
        }
        chain.parity = (flops[chain.flops[0]].in_parity + 1 + flops[chain.flops[0]].out_parity) & 1;
        chain.domain = flops[chain.flops[0]].domain;
        for (int f : chain.flops) {
            if (flops[f].domain != chain.domain) {
                return fail(error, "chain " + std::to_string(c) + " mixes clocks " + options.clocks[chain.domain] +
                                       " and " + options.clocks[flops[f].domain] + " at " + instances[flops[f].instance].name);
            }
            if (((flops[f].in_parity + 1 + flops[f].out_parity) & 1) != chain.parity) {
                return fail(error, "chain " + std::to_string(c) + " parity is inconsistent");
            }
        }
        chain_flops += length;
        max_chain = std::max(max_chain, length);
        chains.push_back(std::move(chain));
    }
    for (auto &flop : flops) {
        if (!flop.asynchronous && flop.chain < 0 && !instances[flop.instance].spare) {
            off_chain.push_back(instances[flop.instance].name);
        }
    }
    return true;
}

bool Design::trace_scan_enable(std::string &error) {
    std::vector<char> enable(nets.size(), 0);
    std::vector<int> stack = {ports[scan_enable_port].net};
    while (!stack.empty()) {
        int net_id = stack.back();
        stack.pop_back();
        if (enable[net_id]) continue;
        enable[net_id] = 1;
        for (int load : nets[net_id].loads) {
            Instance &instance = instances[pins[load].instance];
            if (is_buffer(instance.cell)) {
                instance.scan_enable = true;
                int out = output_pin(*this, pins[load].instance);
                if (pins[out].net >= 0) stack.push_back(pins[out].net);
            }
        }
    }
    for (auto &flop : flops) {
        if (flop.asynchronous || flop.chain < 0) continue;
        int se = named_pin(*this, flop.instance, "SE");
        if (!enable[pins[se].net]) {
            return fail(error, "SE of " + instances[flop.instance].name + " is not driven from " +
                                   options.scan_enable + " through buffers");
        }
    }
    for (auto &gate : gates) {
        int se = named_pin(*this, gate.instance, "SE");
        if (!enable[pins[se].net]) {
            return fail(error, "SE of clock gate " + instances[gate.instance].name + " is not driven from " +
                                   options.scan_enable + " through buffers");
        }
    }
    return true;
}

bool Design::trace_resets(std::string &error) {
    std::map<std::string, int> sync_ids;
    for (size_t f = 0; f < flops.size(); f++) {
        Flop &flop = flops[f];
        if (!flop.asynchronous) continue;
        Instance &instance = instances[flop.instance];
        int net_id = pins[named_pin(*this, flop.instance, "RESETN")].net;
        std::set<int> seen;
        for (;;) {
            const Net &net = nets[net_id];
            if (!seen.insert(net_id).second) return fail(error, "reset of " + instance.name + " loops");
            if (net.input_port >= 0) {
                if (ports[net.input_port].role != Role::Reset) {
                    return fail(error, "RESETN of " + instance.name + " comes from port " + ports[net.input_port].name +
                                           ", which is not a reset");
                }
                flop.reset = ports[net.input_port].index;
                break;
            }
            if (net.driver < 0 || !is_buffer(instances[pins[net.driver].instance].cell)) {
                return fail(error, "RESETN of " + instance.name + " is not driven from a reset port through buffers");
            }
            const Instance &buffer = instances[pins[net.driver].instance];
            net_id = pins[buffer.first_pin + buffer.cell->inputs[0]].net;
        }
        size_t dot = instance.name.rfind('.');
        std::string prefix = dot == std::string::npos ? instance.name : instance.name.substr(0, dot);
        auto found = sync_ids.find(prefix);
        if (found == sync_ids.end()) {
            found = sync_ids.emplace(prefix, int(syncs.size())).first;
            ResetSync sync;
            sync.name = prefix;
            sync.reset = flop.reset;
            sync.domain = flop.domain;
            syncs.push_back(sync);
        }
        syncs[found->second].flops.push_back(int(f));
    }
    return true;
}

int Design::add_node(uint8_t op, int owner, int function, std::vector<int> inputs_of) {
    Node node;
    node.op = op;
    node.owner = owner;
    node.function = function;
    nodes.push_back(node);
    pending_inputs_.push_back(std::move(inputs_of));
    return int(nodes.size()) - 1;
}

// Inputs are nets until resolved; a direct node reference is written as -(node + 2)
static int direct(int node) { return -(node + 2); }

int Design::twin(int node, std::vector<int> &twins, std::vector<char> &state, std::string &error) {
    if (twins[node] >= 0) return twins[node];
    if (state[node] == 1) {
        fail(error, "reset synchronizer inputs form a loop");
        return -1;
    }
    Node original = nodes[node];
    int made = -1;
    switch (original.op) {
    case SourceReset:
    case SourceScanEnable:
        made = add_node(SourceOne, -2, -1, {});
        break;
    case SourceInput:
        made = add_node(SourceZero, -2, -1, {});
        break;
    case SourceZero:
        made = add_node(SourceZero, -1, -1, {});
        break;
    case SourceOne:
        made = add_node(SourceOne, -1, -1, {});
        break;
    case Gate:
        if (original.function == function_async) {
            made = flops[original.owner].load_node;
            break;
        }
        if (original.clock || original.observe != ObserveNone || instances[original.owner].cell->kind != CellKind::Combinational) {
            fail(error, "reset synchronizer input reaches " + instances[original.owner].name + ", which has no shift-mode model");
            return -1;
        }
        {
            state[node] = 1;
            std::vector<int> twin_inputs;
            for (int k = 0; k < original.input_count; k++) {
                int from = twin(input(node, k), twins, state, error);
                if (from < 0) return -1;
                twin_inputs.push_back(from);
            }
            state[node] = 2;
            made = add_node(Gate, original.owner, original.function, {});
            nodes[made].preframe = true;
            nodes[made].input_count = int(twin_inputs.size());
            nodes[made].first_input = int(node_inputs.size());
            node_inputs.insert(node_inputs.end(), twin_inputs.begin(), twin_inputs.end());
            instances[original.owner].twin = made;
        }
        break;
    default:
        fail(error, "a reset synchronizer input depends on a scan flop, an SRAM, a scan input or a clock");
        return -1;
    }
    twins.resize(nodes.size(), -1);
    state.resize(nodes.size(), 0);
    twins[node] = made;
    return made;
}

bool Design::build_graph(std::string &error) {
    // Functions of the special nodes
    auto table_of = [](int inputs, const std::function<bool(unsigned)> &f) {
        uint64_t table = 0;
        for (unsigned m = 0; m < (1u << inputs); m++) {
            if (f(m)) table |= 1ull << m;
        }
        return make_function(inputs, table);
    };
    functions.push_back(table_of(1, [](unsigned m) { return m & 1; }));
    function_buffer = 0;
    functions.push_back(table_of(3, [](unsigned m) { return (m & 1) && ((m >> 1 & 1) || (m >> 2 & 1)); }));
    function_gate = 1;
    // D, SE, SI, CLK, QN: the next QN
    functions.push_back(table_of(5, [](unsigned m) {
        bool d = m & 1, se = m >> 1 & 1, si = m >> 2 & 1, clk = m >> 3 & 1, qn = m >> 4 & 1;
        return clk ? !(se ? si : d) : qn;
    }));
    function_capture = 2;
    // SETN, RESETN, shift-mode QN: QN after an asynchronous clear
    functions.push_back(table_of(3, [](unsigned m) {
        bool setn = m & 1, resetn = m >> 1 & 1, load = m >> 2 & 1;
        return setn && (!resetn || load);
    }));
    function_async = 3;
    // D, CLK, SETN, RESETN: QN after the load, with D read only where the clock runs
    functions.push_back(table_of(4, [](unsigned m) {
        bool d = m & 1, clk = m >> 1 & 1, setn = m >> 2 & 1, resetn = m >> 3 & 1;
        return setn && (!resetn || (clk && !d));
    }));
    function_load = 4;
    std::map<const LibraryCell *, int> cell_functions;

    net_node_.assign(nets.size(), -1);
    pin_sites_.assign(pins.size(), {});
    constexpr uint8_t polarity = 2;

    for (size_t n = 0; n < nets.size(); n++) {
        if (nets[n].constant >= 0) net_node_[n] = add_node(nets[n].constant ? SourceOne : SourceZero, -1, -1, {});
    }
    for (size_t b = 0; b < ports.size(); b++) {
        const PortBit &port = ports[b];
        if (port.output) continue;
        uint8_t op = SourceInput;
        switch (port.role) {
        case Role::Clock: op = SourcePulse; break;
        case Role::Reset: op = SourceReset; break;
        case Role::ScanEnable: op = SourceScanEnable; break;
        case Role::ScanIn: op = SourceScanIn; break;
        default: op = SourceInput; break;
        }
        int node = add_node(op, int(b), -1, {});
        if (port.role == Role::Clock) nodes[node].clock = true;
        net_node_[port.net] = node;
    }

    for (size_t i = 0; i < instances.size(); i++) {
        Instance &instance = instances[i];
        const LibraryCell *cell = instance.cell;
        auto net = [&](const std::string &name) { return pins[named_pin(*this, int(i), name)].net; };
        auto site = [&](const std::string &name, int node, int input, uint8_t value) {
            pin_sites_[named_pin(*this, int(i), name)].push_back({node, int8_t(input), value});
        };
        switch (cell->kind) {
        case CellKind::Combinational: {
            int function;
            if (instance.clock) {
                function = function_buffer;
            } else {
                auto found = cell_functions.find(cell);
                if (found == cell_functions.end()) {
                    found = cell_functions.emplace(cell, int(functions.size())).first;
                    functions.push_back(cell->function);
                }
                function = found->second;
            }
            std::vector<int> in;
            for (int k : cell->inputs) in.push_back(pins[instance.first_pin + k].net);
            int node = add_node(Gate, int(i), function, in);
            nodes[node].clock = instance.clock;
            instance.node = node;
            uint8_t value = instance.clock ? 0 : polarity;
            for (size_t k = 0; k < cell->inputs.size(); k++) {
                pin_sites_[instance.first_pin + cell->inputs[k]].push_back({node, int8_t(k), value});
            }
            int out = instance.first_pin + cell->output;
            pin_sites_[out].push_back({node, -1, value});
            if (pins[out].net >= 0) net_node_[pins[out].net] = node;
            break;
        }
        case CellKind::ClockGate: {
            int node = add_node(Gate, int(i), function_gate, {net("CLK"), net("ENA"), net("SE")});
            nodes[node].clock = true;
            instance.node = node;
            site("CLK", node, 0, 0);
            site("ENA", node, 1, polarity);
            site("SE", node, 2, polarity);
            site("GCLK", node, -1, 0);
            int out = net("GCLK");
            if (out >= 0) net_node_[out] = node;
            break;
        }
        case CellKind::ScanFlop: {
            Flop &flop = flops[instance.flop];
            int state = add_node(SourceState, instance.flop, -1, {});
            int capture = add_node(Gate, instance.flop, function_capture,
                                   {net("D"), net("SE"), net("SI"), net("CLK"), direct(state)});
            nodes[capture].observe = flop.chain >= 0 ? ObserveCapture : ObserveNone;
            flop.state_node = state;
            flop.capture_node = capture;
            instance.node = capture;
            site("D", capture, 0, polarity);
            site("SE", capture, 1, polarity);
            site("SI", capture, 2, polarity);
            site("CLK", capture, 3, 0);
            site("QN", state, -1, polarity);
            if (net("QN") >= 0) net_node_[net("QN")] = state;
            break;
        }
        case CellKind::AsyncFlop: {
            Flop &flop = flops[instance.flop];
            int load = add_node(AsyncLoad, instance.flop, function_load, {});
            nodes[load].preframe = true;
            int qn = add_node(Gate, instance.flop, function_async, {net("SETN"), net("RESETN"), direct(load)});
            flop.load_node = load;
            flop.state_node = qn;
            instance.node = qn;
            site("SETN", qn, 0, polarity);
            site("RESETN", qn, 1, polarity);
            site("QN", qn, -1, polarity);
            site("QN", load, -1, polarity);
            if (net("QN") >= 0) net_node_[net("QN")] = qn;
            break;
        }
        case CellKind::Memory: {
            for (size_t k = 0; k < cell->pins.size(); k++) {
                int p = instance.first_pin + int(k);
                if (cell->pins[k].output) {
                    int node = add_node(SourceMemory, p, -1, {});
                    pin_sites_[p].push_back({node, -1, polarity});
                    if (pins[p].net >= 0) net_node_[pins[p].net] = node;
                } else {
                    int node = add_node(Gate, p, function_buffer, {pins[p].net});
                    nodes[node].observe = ObserveMemory;
                    bool clock = memory_clock(cell->pins[k].name);
                    nodes[node].clock = clock;
                    pin_sites_[p].push_back({node, 0, uint8_t(clock ? 0 : polarity)});
                }
            }
            break;
        }
        default:
            return fail(error, "instance " + instance.name + " has no model");
        }
    }
    for (size_t b = 0; b < ports.size(); b++) {
        if (!ports[b].output) continue;
        int node = add_node(Gate, int(b), function_buffer, {ports[b].net});
        nodes[node].observe = ports[b].role == Role::ScanOut ? ObserveScanOut : ObserveOutput;
    }

    // Inputs of every node from its nets
    size_t first_pass = nodes.size();
    for (size_t n = 0; n < first_pass; n++) {
        nodes[n].first_input = int(node_inputs.size());
        nodes[n].input_count = int(pending_inputs_[n].size());
        for (int from : pending_inputs_[n]) {
            int source = from <= -2 ? -from - 2 : net_node_[from];
            if (source < 0) return fail(error, "an input of node " + std::to_string(n) + " has no driver");
            node_inputs.push_back(source);
        }
    }

    // Shift-mode copies of the synchronizer inputs, for the state that the load leaves in the asynchronous flops
    int one = add_node(SourceOne, -2, -1, {});
    std::vector<int> twins(nodes.size(), -1);
    std::vector<char> state(nodes.size(), 0);
    for (auto &flop : flops) {
        if (!flop.asynchronous) continue;
        int index = flop.instance;
        std::vector<int> load_inputs;
        for (const char *name : {"D", "CLK", "SETN", "RESETN"}) {
            if (std::string(name) == "CLK") {
                load_inputs.push_back(one);
                continue;
            }
            int driver = net_node_[pins[named_pin(*this, index, name)].net];
            int made = twin(driver, twins, state, error);
            if (made < 0) return false;
            load_inputs.push_back(made);
        }
        Node &load = nodes[flop.load_node];
        load.first_input = int(node_inputs.size());
        load.input_count = 4;
        node_inputs.insert(node_inputs.end(), load_inputs.begin(), load_inputs.end());
        auto site = [&](const std::string &name, int input, uint8_t value) {
            pin_sites_[named_pin(*this, index, name)].push_back({flop.load_node, int8_t(input), value});
        };
        site("D", 0, polarity);
        site("CLK", 1, 0);
        site("SETN", 2, polarity);
        site("RESETN", 3, polarity);
    }
    for (size_t n = first_pass; n < nodes.size(); n++) {
        const Node &node = nodes[n];
        if (node.op != Gate || !node.preframe) continue;
        const Instance &instance = instances[node.owner];
        for (size_t k = 0; k < instance.cell->inputs.size(); k++) {
            pin_sites_[instance.first_pin + instance.cell->inputs[k]].push_back({int(n), int8_t(k), polarity});
        }
        pin_sites_[instance.first_pin + instance.cell->output].push_back({int(n), -1, polarity});
    }
    for (auto &instance : instances) {
        if (instance.twin < 0) continue;
        instance.reset = true;
    }
    pending_inputs_.clear();

    // Levels
    std::vector<int> pending(nodes.size(), 0);
    std::vector<std::vector<int>> consumers(nodes.size());
    for (size_t n = 0; n < nodes.size(); n++) {
        pending[n] = nodes[n].input_count;
        for (int k = 0; k < nodes[n].input_count; k++) consumers[input(int(n), k)].push_back(int(n));
    }
    std::vector<int> ready;
    for (size_t n = 0; n < nodes.size(); n++) {
        if (pending[n] == 0) ready.push_back(int(n));
    }
    size_t done = 0;
    while (done < ready.size()) {
        int n = ready[done++];
        for (int consumer : consumers[n]) {
            nodes[consumer].level = std::max(nodes[consumer].level, nodes[n].level + 1);
            if (--pending[consumer] == 0) ready.push_back(consumer);
        }
    }
    if (done != nodes.size()) {
        for (size_t n = 0; n < nodes.size(); n++) {
            if (pending[n] > 0 && nodes[n].op == Gate && nodes[n].owner >= 0 && nodes[n].function != function_buffer) {
                return fail(error, "combinational loop through " + instances[nodes[n].owner].name);
            }
        }
        return fail(error, "combinational loop");
    }
    order.resize(nodes.size());
    for (size_t n = 0; n < nodes.size(); n++) order[n] = int(n);
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return nodes[a].level < nodes[b].level; });
    for (auto &node : nodes) levels = std::max(levels, node.level + 1);
    fanout_first.assign(nodes.size() + 1, 0);
    for (size_t n = 0; n < nodes.size(); n++) fanout_first[n + 1] = fanout_first[n] + int(consumers[n].size());
    fanout.reserve(fanout_first.back());
    for (auto &list : consumers) fanout.insert(fanout.end(), list.begin(), list.end());

    site_first.assign(pins.size() + 1, 0);
    for (size_t p = 0; p < pins.size(); p++) site_first[p + 1] = site_first[p] + int(pin_sites_[p].size());
    for (auto &list : pin_sites_) sites.insert(sites.end(), list.begin(), list.end());
    pin_sites_.clear();
    net_node_.clear();
    return true;
}

void Design::assign_kinds() {
    // Reset logic: the synchronizer instances, their shift-mode inputs and the path from their last
    // asynchronous flop to its scan flop
    std::set<std::string> sync_names;
    for (auto &sync : syncs) sync_names.insert(sync.name);
    for (auto &instance : instances) {
        size_t dot = instance.name.rfind('.');
        if (dot != std::string::npos && sync_names.count(instance.name.substr(0, dot))) instance.reset = true;
    }
    for (auto &flop : flops) {
        if (!flop.asynchronous) continue;
        std::vector<int> stack = {pins[named_pin(*this, flop.instance, "QN")].net};
        while (!stack.empty()) {
            int net_id = stack.back();
            stack.pop_back();
            if (net_id < 0) continue;
            for (int load : nets[net_id].loads) {
                Instance &instance = instances[pins[load].instance];
                if ((is_buffer(instance.cell) || is_inverter(instance.cell)) && !instance.reset) {
                    instance.reset = true;
                    stack.push_back(pins[output_pin(*this, pins[load].instance)].net);
                }
            }
        }
    }

    std::vector<char> scan_path(instances.size(), 0);
    for (auto &chain : chains) {
        for (auto &link : chain.links) {
            for (int cell : link) scan_path[cell] = 1;
        }
    }
    std::vector<char> enable_net(nets.size(), 0);
    enable_net[ports[scan_enable_port].net] = 1;
    for (auto &instance : instances) {
        if (instance.scan_enable) {
            int out = output_pin(*this, int(&instance - &instances[0]));
            if (pins[out].net >= 0) enable_net[pins[out].net] = 1;
        }
    }

    pin_kinds.assign(pins.size(), Kind::Logic);
    for (size_t p = 0; p < pins.size(); p++) {
        const Instance &instance = instances[pins[p].instance];
        const LibraryPin &lib = library_pin(int(p));
        CellKind kind = instance.cell->kind;
        Kind result = Kind::Logic;
        if (instance.spare) result = Kind::Spare;
        else if (kind == CellKind::Memory) result = lib.output ? Kind::SramOutput : Kind::SramInput;
        else if (kind == CellKind::ClockGate) result = Kind::ClockGatePin;
        else if (kind == CellKind::AsyncFlop) result = Kind::ResetLogic;
        else if (instance.clock || (kind == CellKind::ScanFlop && lib.name == "CLK")) result = Kind::ClockTree;
        else if (instance.scan_enable || (!lib.output && pins[p].net >= 0 && enable_net[pins[p].net]))
            result = Kind::ScanEnable;
        else if (instance.reset) result = Kind::ResetLogic;
        else if (scan_path[pins[p].instance] || (kind == CellKind::ScanFlop && lib.name == "SI" && instance.flop >= 0 &&
                                                 flops[instance.flop].chain >= 0))
            result = Kind::ScanPath;
        else if (kind == CellKind::Combinational && instance.cell->inputs.empty()) result = Kind::TieCell;
        pin_kinds[p] = result;
    }
}

}  // namespace atpg
