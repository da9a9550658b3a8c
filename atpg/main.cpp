#include <chrono>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "design.h"
#include "faults.h"
#include "generate.h"
#include "liberty.h"
#include "netlist.h"
#include "output.h"
#include "sha256.h"
#include "shift.h"

using namespace atpg;

static const char *usage =
    "usage: atpg --netlist FILE --liberty FILE... --out FOLDER [--threads N] [--seed N] [--backtracks N]\n"
    "            [--expect FILE]\n";

static int finish(const std::string &message) {
    std::cout << "atpg: FAIL, " << message << std::endl;
    return 1;
}

static long peak_kb() {
    std::ifstream status("/proc/self/status");
    std::string line;
    while (std::getline(status, line)) {
        if (line.rfind("VmHWM:", 0) == 0) return std::stol(line.substr(6));
    }
    return 0;
}

// Expected classes: one fault a line, instance pin value class
static int check_expectations(const std::string &path, const Design &design, const FaultList &list) {
    std::ifstream in(path);
    if (!in) {
        std::cout << "atpg: cannot read expectations " << path << std::endl;
        return -1;
    }
    std::map<std::string, int> pin_of;
    for (size_t p = 0; p < design.pins.size(); p++) pin_of[design.pin_name(int(p))] = int(p);
    std::string line;
    int misses = 0, checked = 0;
    while (std::getline(in, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        std::string instance, pin, expected;
        int value;
        if (!(words >> instance >> pin >> value >> expected)) {
            std::cout << "atpg: expectation line not understood: " << line << std::endl;
            misses++;
            continue;
        }
        auto found = pin_of.find(instance + "/" + pin);
        if (found == pin_of.end() || (value != 0 && value != 1)) {
            std::cout << "atpg: expectation names no pin: " << line << std::endl;
            misses++;
            continue;
        }
        const Fault &fault = list.faults[list.fault_of[found->second * 2 + value]];
        checked++;
        std::string got = class_name(fault.result);
        std::cout << "atpg: " << instance << "/" << pin << " stuck-at " << value << " is " << got << ", expected "
                  << expected << (got == expected ? "" : "  MISMATCH") << std::endl;
        if (got != expected) misses++;
    }
    if (checked == 0) {
        std::cout << "atpg: no expectations in " << path << std::endl;
        return -1;
    }
    return misses;
}

int main(int argc, char **argv) {
    auto start = std::chrono::steady_clock::now();
    std::string netlist_path, out_folder, expect_path;
    std::vector<std::string> liberty_paths;
    Settings settings;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                std::cerr << usage;
                exit(2);
            }
            return argv[++i];
        };
        if (arg == "--netlist") netlist_path = value();
        else if (arg == "--liberty") {
            std::istringstream words(value());
            std::string word;
            while (words >> word) liberty_paths.push_back(word);
        } else if (arg == "--out") out_folder = value();
        else if (arg == "--threads") settings.threads = std::stoi(value());
        else if (arg == "--seed") settings.seed = std::stoull(value());
        else if (arg == "--backtracks") settings.backtracks = std::stol(value());
        else if (arg == "--expect") expect_path = value();
        else {
            std::cerr << usage;
            return 2;
        }
    }
    if (netlist_path.empty() || liberty_paths.empty() || out_folder.empty()) {
        std::cerr << usage;
        return 2;
    }
    if (settings.threads < 1 || settings.threads > 64) return finish("thread count must be 1 to 64");

    // Read
    Library library;
    std::string error;
    for (auto &path : liberty_paths) {
        if (!library.read(path, error)) return finish(error);
    }
    NetlistText text;
    if (!read_verilog(netlist_path, text, error)) return finish(error);
    Design design;
    if (!design.build(text, library, Options(), error)) {
        return finish(error.rfind("line ", 0) == 0 ? netlist_path + ":" + error.substr(5) : error);
    }
    RunFacts facts;
    facts.netlist = netlist_path;
    facts.digest = sha256_file(netlist_path);
    facts.settings = settings;
    facts.physical_cells = design.physical_cells;
    facts.seconds_read = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::cout << "atpg: " << design.instances.size() << " cells, " << design.chain_flops << " flops on "
              << design.chains.size() << " chains (longest " << design.max_chain << "), " << design.gates.size()
              << " clock gates, " << design.syncs.size() << " reset synchronizers, " << design.nodes.size()
              << " model nodes" << std::endl;

    // Faults, the structural classes and the chain test
    FaultList list;
    list.build(design);
    list.structural(design);
    std::cout << "atpg: " << list.uncollapsed << " faults, " << list.faults.size() << " collapsed" << std::endl;
    ChainTest test = chain_test_pattern(design);
    auto chain_start = std::chrono::steady_clock::now();
    if (!simulate_chain_test(design, list, test, settings.threads, error)) return finish(error);
    double chain_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - chain_start).count();

    Generator generator(design, list, settings);
    generator.run();

    // Pattern 1 loads while the chain test unloads
    if (!generator.patterns.empty()) {
        auto recheck_start = std::chrono::steady_clock::now();
        if (!recheck_chain_test(design, list, test, generator.patterns[0], settings.threads, error)) return finish(error);
        chain_seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - recheck_start).count();
    }
    generator.statistics.seconds_chain = chain_seconds;

    // Files
    std::string module = text.module;
    Summary summary = summarize(list);
    facts.seconds_total = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    facts.peak_kb = peak_kb();
    if (system(("mkdir -p '" + out_folder + "'").c_str()) != 0) return finish("cannot make " + out_folder);
    if (!write_patterns(out_folder + "/" + module + ".patterns", design, test, generator.patterns, facts, list,
                        out_folder + "/faults.sample", error) ||
        !write_fault_list(out_folder + "/faults.txt", design, list, error)) {
        return finish(error);
    }
    facts.seconds_total = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    facts.peak_kb = peak_kb();
    if (!write_report(out_folder + "/fault_report.txt", design, list, test, generator.patterns, generator.statistics,
                      facts, summary, error)) {
        return finish(error);
    }

    char line[256];
    snprintf(line, sizeof line, "test coverage %.2f%%, fault coverage %.2f%%, %zu patterns, aborted %.2f%%",
             summary.test_coverage, summary.fault_coverage, generator.patterns.size() + 1, summary.aborted_share);
    std::vector<std::string> problems;
    if (summary.aborted_share > 1.0) problems.push_back("aborted share above 1%");
    if (summary.counts[int(Class::Open)]) problems.push_back(std::to_string(summary.counts[0]) + " faults without a class");
    if (generator.statistics.structural_contradictions) problems.push_back("structural classes contradicted by the search");
    if (!expect_path.empty()) {
        int misses = check_expectations(expect_path, design, list);
        if (misses < 0) problems.push_back("expectations unreadable");
        else if (misses > 0) problems.push_back(std::to_string(misses) + " expected classes not met");
    }
    if (!problems.empty()) {
        std::string all;
        for (auto &problem : problems) all += (all.empty() ? "" : ", ") + problem;
        std::cout << "atpg: FAIL, " << line << " (" << all << ")" << std::endl;
        return 1;
    }
    std::cout << "atpg: PASS, " << line << std::endl;
    return 0;
}
