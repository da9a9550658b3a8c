// Deterministic test search on the capture model (PODEM with a backtrack limit)
#pragma once

#include <map>
#include <vector>

#include "design.h"
#include "values.h"

namespace atpg {

struct Mode {
    bool memory_free = false;      // SRAM outputs as inputs
    bool memory_observed = false;  // SRAM inputs as outputs
    bool scan_free = false;        // scan_en and scan_in as inputs in capture
    int key() const { return int(memory_free) | int(memory_observed) << 1 | int(scan_free) << 2; }
};

// Assigned sources of a test: node and value
using Cube = std::vector<std::pair<int, uint8_t>>;

enum class Search { Found, NoTest, Aborted };

class Podem {
public:
    explicit Podem(const Design &design);

    // A complete search decides on any open input where the objectives find none, so that NoTest is a proof;
    // the plain search gives up there, which finds most tests sooner
    Search run(const std::vector<Site> &sites, int domain, Mode mode, const Cube &fixed, long limit, Cube &cube,
               bool complete = false);

    // The plain search, then the complete one where the plain one finds no test
    Search prove(const std::vector<Site> &sites, int domain, Mode mode, long limit, Cube &cube);

    // Capture domains in which the fault can reach an observed point, most promising first
    std::vector<int> domains(const std::vector<Site> &sites, Mode mode);

    long backtracks = 0;

private:
    struct Context {
        std::vector<Word> values;
        std::vector<long> zero_cost, one_cost, observe_cost;
    };

    const Design &d_;
    std::map<int, Context> contexts_;
    std::vector<std::vector<std::vector<Term>>> sensitize_;  // by function and input
    std::vector<int> clock_domain_;
    std::vector<long> source_cost_;

    // Per search
    Context *context_ = nullptr;
    Mode mode_;
    std::vector<Site> sites_;
    std::vector<int> cone_;
    std::vector<int> cone_observed_;
    std::vector<uint32_t> in_cone_;
    uint32_t cone_stamp_ = 0;
    std::vector<std::pair<int, Word>> trail_;
    std::vector<std::vector<int>> buckets_;
    std::vector<uint32_t> queued_;
    uint32_t queue_stamp_ = 0;
    std::vector<char> path_ok_;
    std::vector<uint32_t> visited_;
    bool complete_ = false;
    uint32_t visit_stamp_ = 0;

    Context &context(int domain, Mode mode);
    bool assignable(int node) const;
    bool observed(int node) const;
    Word source_value(int node, int domain) const;
    void set(int node, Word value);
    void schedule(int node);
    void imply();
    Word evaluate_here(int node) const;
    void build_cone();
    bool detected() const;
    int activation(int &objective_node, uint8_t &objective_value) const;
    bool backtrace(int node, uint8_t value, int &source, uint8_t &source_value) const;
    bool propagation_objective(int &source, uint8_t &value);
    bool any_source(const std::vector<int> &from, int &source, uint8_t &value);
    bool d_on_input(int node, int k) const;
};

}  // namespace atpg
