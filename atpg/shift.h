// The chain test (pattern 0) simulated with each fault that can change what the chains shift
#pragma once

#include <string>
#include <vector>

#include "design.h"
#include "faults.h"

namespace atpg {

struct ChainTest {
    std::vector<std::string> load;    // per chain, scan_in characters in order
    std::vector<std::string> unload;  // per chain, expected scan_out characters
    long simulated = 0;
    long stuck_faults = 0, clock_faults = 0, enable_faults = 0, enable_proofs = 0;
};

ChainTest chain_test_pattern(const Design &design);

// Marks DS on the faults that make the chain test fail, and shift_effect on every fault that changes the shift
bool simulate_chain_test(const Design &design, FaultList &list, ChainTest &test, int threads, std::string &error);

}  // namespace atpg
