// Three-valued words, 64 machines or patterns at a time
#pragma once

#include <cstdint>

#include "function.h"

namespace atpg {

// X has neither rail set
struct Word {
    uint64_t one = 0;
    uint64_t zero = 0;

    bool operator==(const Word &other) const { return one == other.one && zero == other.zero; }
    bool operator!=(const Word &other) const { return !(*this == other); }
};

constexpr Word word_zero{0, ~0ull};
constexpr Word word_one{~0ull, 0};
constexpr Word word_x{0, 0};

inline Word constant_word(int value) { return value ? word_one : word_zero; }

// Definite and opposite in the two words
inline uint64_t differs(const Word &a, const Word &b) { return (a.one & b.zero) | (a.zero & b.one); }

// Exact three-valued evaluation from the prime implicants of the function and of its complement
inline Word evaluate(const Function &function, const Word *in) {
    Word out{0, 0};
    for (const Term &term : function.ones) {
        uint64_t all = ~0ull;
        for (unsigned care = term.care; care; care &= care - 1) {
            int i = __builtin_ctz(care);
            all &= (term.value >> i & 1) ? in[i].one : in[i].zero;
        }
        out.one |= all;
    }
    for (const Term &term : function.zeros) {
        uint64_t all = ~0ull;
        for (unsigned care = term.care; care; care &= care - 1) {
            int i = __builtin_ctz(care);
            all &= (term.value >> i & 1) ? in[i].one : in[i].zero;
        }
        out.zero |= all;
    }
    return out;
}

// The asynchronous flop's state after the load: inputs D, CLK, SETN, RESETN
inline Word evaluate_load(const Word *in) {
    Word d{in[1].one & in[0].zero, in[1].one & in[0].one};
    Word out;
    out.one = in[2].one & (in[3].zero | d.one);
    out.zero = in[2].zero | (in[3].one & d.zero);
    return out;
}

}  // namespace atpg
