// Test generation: random fill with fault dropping, then a search on each remaining fault
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "design.h"
#include "faults.h"
#include "shift.h"
#include "sim.h"

namespace atpg {

struct Settings {
    uint64_t seed = 1;
    int threads = 1;
    long backtracks = 1000;
    long compaction_backtracks = 8;
    int compaction_tries = 200;
    int random_batches = 200;
    double random_stop = 0.01;
};

struct Statistics {
    int random_batches = 0;
    int random_patterns = 0;
    int search_patterns = 0;
    long searches = 0;
    long secondary_searches = 0;
    long secondary_found = 0;
    int unconfirmed = 0;
    int reverse_dropped = 0;
    int structural_contradictions = 0;
    std::vector<std::string> contradiction_examples;
    int shift_not_detected = 0;
    int reset_untestable = 0;
    double seconds_chain = 0, seconds_random = 0, seconds_search = 0, seconds_classify = 0;
};

class Generator {
public:
    Generator(const Design &design, FaultList &list, const Settings &settings)
        : design_(design), list_(list), settings_(settings) {}

    void run();

    std::vector<Pattern> patterns;  // capture patterns, pattern i + 1 of the file
    Statistics statistics;

private:
    const Design &design_;
    FaultList &list_;
    Settings settings_;
    uint64_t random_state_ = 0;

    uint64_t next_random();
    Pattern random_pattern(int domain);
    int random_domain();
    std::vector<int> first_detections(const std::vector<const Pattern *> &batch, const std::vector<int> &targets);
    int simulate_batch(std::vector<Pattern> &batch, const std::vector<int> &targets);
    void reverse_compaction();
    void random_phase();
    void search_phase();
    void classify_undetected(std::vector<int> &faults);
    void confirm_structural();
};

}  // namespace atpg
