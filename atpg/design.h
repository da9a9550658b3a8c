// The scan netlist as the test sees it: connectivity, chains, clocks, resets and the capture model
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "liberty.h"
#include "netlist.h"

namespace atpg {

enum class Kind : uint8_t {
    SramInput,
    SramOutput,
    ClockGatePin,
    ClockTree,
    ScanEnable,
    ResetLogic,
    ScanPath,
    TieCell,
    Spare,
    Logic,
    Count
};
const char *kind_name(Kind kind);

enum class Role : uint8_t { Input, Clock, Reset, ScanEnable, ScanIn, ScanOut, Output };

struct PortBit {
    std::string name;
    bool output = false;
    int net = -1;
    Role role = Role::Input;
    int index = -1;  // among the ports of its role
};

struct Pin {
    int instance = -1;
    int index = -1;
    int net = -1;
};

struct Net {
    std::string name;
    int driver = -1;
    int input_port = -1;
    int constant = -1;
    std::vector<int> loads;
    std::vector<int> output_ports;
};

struct Instance {
    std::string name;
    const LibraryCell *cell = nullptr;
    int first_pin = 0;
    bool spare = false;
    bool clock = false;
    bool scan_enable = false;
    bool reset = false;
    int unit = 0;
    int flop = -1;
    int gate = -1;
    int node = -1;
    int twin = -1;
};

struct Flop {
    int instance = -1;
    bool asynchronous = false;
    int domain = -1;
    int gate = -1;  // nearest clock gate above it, or -1
    int chain = -1;
    int position = -1;
    int in_parity = 0;
    int out_parity = 0;
    int state_node = -1;
    int capture_node = -1;
    int load_node = -1;
    int reset = -1;
};

struct Chain {
    int scan_in = -1;
    int scan_out = -1;
    int domain = -1;
    std::vector<int> flops;
    std::vector<std::vector<int>> links;  // cells from the previous QN (or scan_in) to each SI, then to scan_out
    std::vector<std::vector<int>> link_inversions;
    int parity = 0;
};

struct ClockGate {
    int instance = -1;
    int domain = -1;
    int parent = -1;
    int flops = 0;
    int memory_pins = 0;
    std::vector<std::string> memory_names;
};

struct ResetSync {
    std::string name;
    int reset = -1;
    int domain = -1;
    std::vector<int> flops;
};

enum Op : uint8_t {
    SourceInput,
    SourceReset,
    SourceScanEnable,
    SourcePulse,
    SourceState,
    SourceMemory,
    SourceScanIn,
    SourceZero,
    SourceOne,
    Gate,
    AsyncLoad
};

enum Observe : uint8_t { ObserveNone, ObserveCapture, ObserveOutput, ObserveMemory, ObserveScanOut };

struct Node {
    uint8_t op = Gate;
    uint8_t observe = ObserveNone;
    bool clock = false;
    bool preframe = false;
    int function = -1;
    int first_input = 0;
    int input_count = 0;
    int level = 0;
    int owner = -1;  // instance, port bit or flop, by op; -2 marks a constant of the shift protocol
};

struct Site {
    int node;
    int8_t input;  // -1 for the output
    uint8_t value;
};

struct Options {
    std::vector<std::string> clocks = {"lclk", "hclk", "auxclk"};
    std::vector<std::string> resets = {"lclk_rst_n", "hclk_rst_n", "auxclk_rst_n"};
    std::string scan_enable = "scan_en";
    std::string scan_in = "scan_in";
    std::string scan_out = "scan_out";
};

class Design {
public:
    bool build(const NetlistText &text, const Library &library, const Options &options, std::string &error);

    Options options;
    std::vector<PortBit> ports;
    std::vector<int> inputs, outputs, resets, clocks, scan_ins, scan_outs;
    int scan_enable_port = -1;
    std::vector<Pin> pins;
    std::vector<Net> nets;
    std::vector<Instance> instances;
    std::vector<Flop> flops;
    std::vector<Chain> chains;
    std::vector<ClockGate> gates;
    std::vector<ResetSync> syncs;
    std::vector<std::string> units;
    std::vector<Kind> pin_kinds;
    int physical_cells = 0;
    int chain_flops = 0;
    int max_chain = 0;
    std::vector<std::string> off_chain;  // scan flops that are neither on a chain nor spares

    // Capture model
    std::vector<Function> functions;
    std::vector<Node> nodes;
    std::vector<int> node_inputs;
    std::vector<int> fanout_first, fanout;
    std::vector<int> order;  // nodes by level
    int levels = 0;
    std::vector<int> site_first;
    std::vector<Site> sites;
    int function_buffer = -1, function_gate = -1, function_capture = -1, function_async = -1, function_load = -1;

    const Pin &pin(int id) const { return pins[id]; }
    const LibraryPin &library_pin(int id) const {
        return instances[pins[id].instance].cell->pins[pins[id].index];
    }
    std::string pin_name(int id) const {
        return instances[pins[id].instance].name + "/" + library_pin(id).name;
    }
    int input(int node, int k) const { return node_inputs[nodes[node].first_input + k]; }

private:
    bool fail(std::string &error, const std::string &message);
    bool connect(const NetlistText &text, const Library &library, std::string &error);
    bool trace_clocks(std::string &error);
    bool trace_scan_enable(std::string &error);
    bool trace_chains(std::string &error);
    bool trace_resets(std::string &error);
    bool build_graph(std::string &error);
    void assign_kinds();
    int add_node(uint8_t op, int owner, int function, std::vector<int> inputs_of);
    int twin(int node, std::vector<int> &twins, std::vector<char> &state, std::string &error);

    std::vector<std::vector<int>> pending_inputs_;
    std::vector<int> net_node_;
    std::vector<std::vector<Site>> pin_sites_;
};

bool is_buffer(const LibraryCell *cell);
bool is_inverter(const LibraryCell *cell);

}  // namespace atpg
