// Fault-free and faulty simulation of the capture model, 64 patterns at a time
#pragma once

#include <cstdint>
#include <functional>
#include <vector>

#include "design.h"
#include "values.h"

namespace atpg {

// One capture pattern: the loaded QN of every flop (2 for unknown), the inputs, the reset ports' values and
// the clock port that pulses
struct Pattern {
    int domain = 0;
    std::vector<uint8_t> state;
    std::vector<uint8_t> inputs;
    std::vector<uint8_t> resets;
};

constexpr uint8_t observe_bit(Observe kind) { return uint8_t(1u << kind); }
constexpr uint8_t observe_capture = observe_bit(ObserveCapture) | observe_bit(ObserveOutput);

Word evaluate_node(const Design &design, int node, const Word *in);
Word inject(Word value, uint8_t stuck, uint64_t lanes);

struct Scratch {
    std::vector<Word> faulty;
    std::vector<uint32_t> stamp;
    std::vector<uint32_t> queued;
    std::vector<std::vector<int>> buckets;
    uint32_t current = 0;

    void size(const Design &design);
};

class Simulator {
public:
    explicit Simulator(const Design &design) : design_(design), good(design.nodes.size()) {}

    void load(const std::vector<const Pattern *> &batch);
    void run();

    // Lanes in which some observed node differs from the fault-free value; possible, where given, gets the lanes
    // in which an observed node is known without the fault and unknown with it
    uint64_t propagate(const std::vector<Site> &sites, uint8_t observe, Scratch &scratch,
                       uint64_t *possible = nullptr) const;

    const Design &design_;
    std::vector<Word> good;
    uint64_t lanes = 0;
};

// Work split over a fixed number of threads; the result of each item must not depend on the others
void parallel_for(int count, int threads, const std::function<void(int, int)> &work);

}  // namespace atpg
