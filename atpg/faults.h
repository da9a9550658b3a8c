// Stuck-at faults on cell pins, collapsed by equivalence
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "design.h"
#include "values.h"

namespace atpg {

enum class Class : uint8_t { Open, DC, DS, UT, UU, UB, UR, NC, NO, ND, AB, Count };
const char *class_name(Class value);
bool untestable(Class value);
bool detected(Class value);

struct Fault {
    int pin = -1;
    uint8_t value = 0;
    Class result = Class::Open;
    int pattern = -1;
    int members = 1;
    Kind kind = Kind::Logic;
    bool shift_effect = false;
    bool next_load = false;  // DS only with the next pattern's load behind the chain test
};

class FaultList {
public:
    void build(const Design &design);
    void structural(const Design &design);
    std::vector<Site> sites(const Design &design, int fault) const;

    std::vector<Fault> faults;
    std::vector<int> fault_of;  // by pin * 2 + value, the collapsed fault
    long uncollapsed = 0;
};

}  // namespace atpg
