// Boolean functions of up to six inputs, with their prime implicants for exact three-valued evaluation
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace atpg {

constexpr int MAX_INPUTS = 6;

struct Term {
    uint8_t care = 0;
    uint8_t value = 0;
};

struct Function {
    int inputs = 0;
    uint64_t table = 0;
    std::vector<Term> ones;
    std::vector<Term> zeros;

    bool at(unsigned minterm) const { return (table >> minterm) & 1; }
};

uint64_t table_mask(int inputs);
Function make_function(int inputs, uint64_t table);
std::vector<Term> prime_implicants(int inputs, uint64_t table);

// Liberty function strings over named inputs
uint64_t parse_expression(const std::string &text, const std::vector<std::string> &names, std::string &error);

}  // namespace atpg
