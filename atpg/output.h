// Pattern file, fault list, fault sample and report
#pragma once

#include <string>
#include <vector>

#include "design.h"
#include "faults.h"
#include "generate.h"
#include "shift.h"

namespace atpg {

struct RunFacts {
    std::string netlist;
    std::string digest;
    Settings settings;
    double seconds_read = 0, seconds_total = 0;
    long peak_kb = 0;
    int physical_cells = 0;
};

struct Summary {
    long counts[int(Class::Count)] = {};
    long members[int(Class::Count)] = {};
    long total = 0, total_members = 0;
    double test_coverage = 0, fault_coverage = 0, aborted_share = 0;
    double test_coverage_uncollapsed = 0, fault_coverage_uncollapsed = 0;
};

Summary summarize(const FaultList &list);

bool write_patterns(const std::string &path, const Design &design, const ChainTest &test,
                    const std::vector<Pattern> &patterns, const RunFacts &facts, const FaultList &list,
                    const std::string &sample_path, std::string &error);
bool write_fault_list(const std::string &path, const Design &design, const FaultList &list, std::string &error);
bool write_report(const std::string &path, const Design &design, const FaultList &list, const ChainTest &test,
                  const std::vector<Pattern> &patterns, const Statistics &statistics, const RunFacts &facts,
                  const Summary &summary, std::string &error);

}  // namespace atpg
