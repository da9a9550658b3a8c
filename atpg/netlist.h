// Flat structural Verilog as written by the flow (final.v)
#pragma once

#include <map>
#include <string>
#include <vector>

namespace atpg {

// Bit names are unescaped; a bit of a vector is name[index]; constants are 1'b0 and 1'b1
struct Connection {
    std::string pin;
    std::vector<std::string> bits;  // most significant first
    int line = 0;
};

struct InstanceText {
    std::string cell;
    std::string name;
    std::vector<Connection> connections;
    int line = 0;
};

struct PortText {
    std::string name;
    bool output = false;
    bool vector = false;
    int msb = 0, lsb = 0;
};

struct NetlistText {
    std::string module;
    std::vector<PortText> ports;
    std::vector<std::pair<std::string, std::string>> assigns;
    std::vector<InstanceText> instances;
    std::map<std::string, std::pair<int, int>> vectors;
};

bool read_verilog(const std::string &path, NetlistText &netlist, std::string &error);

}  // namespace atpg
