// Cell models read from Liberty
#pragma once

#include <map>
#include <string>
#include <vector>

#include "function.h"

namespace atpg {

enum class CellKind { Combinational, ScanFlop, AsyncFlop, ClockGate, Memory, Unsupported };

struct LibraryPin {
    std::string name;
    bool output = false;
    std::string function;
};

struct LibraryCell {
    std::string name;
    CellKind kind = CellKind::Unsupported;
    std::string problem;
    std::vector<LibraryPin> pins;
    std::vector<int> inputs;
    int output = -1;
    Function function;

    int pin(const std::string &name) const;
};

class Library {
public:
    bool read(const std::string &path, std::string &error);
    const LibraryCell *find(const std::string &name) const;

private:
    std::map<std::string, LibraryCell> cells_;
};

}  // namespace atpg
