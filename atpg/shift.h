// The chain test (pattern 0) simulated with each fault that can change what the chains shift
#pragma once

#include <string>
#include <vector>

#include "design.h"
#include "faults.h"
#include "sim.h"

namespace atpg {

struct ChainTest {
    std::vector<std::string> load;    // per chain, scan_in characters in order
    std::vector<std::string> unload;  // per chain, expected scan_out characters
    std::vector<std::string> behind;  // per chain, scan_in characters at the unload edges, empty while unknown
    long simulated = 0;
    long stuck_faults = 0, clock_faults = 0, enable_faults = 0, enable_proofs = 0;
    long rechecked = 0, behind_detected = 0;
};

ChainTest chain_test_pattern(const Design &design);

// Marks DS on the faults that make the chain test fail, and shift_effect on every fault that changes the shift
bool simulate_chain_test(const Design &design, FaultList &list, ChainTest &test, int threads, std::string &error);

// scan_in characters of one chain for a capture pattern's load, in the order that they enter
std::string chain_load(const Design &design, const Pattern &pattern, int chain);

// The ND faults that change the shift get the chain test again, with the next pattern's load entering behind the
// unload as the tester applies it, and DS where a definite unload bit now differs
bool recheck_chain_test(const Design &design, FaultList &list, ChainTest &test, const Pattern &next, int threads,
                        std::string &error);

}  // namespace atpg
