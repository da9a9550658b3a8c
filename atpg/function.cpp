#include "function.h"

#include <cctype>

namespace atpg {

uint64_t table_mask(int inputs) {
    return inputs >= 6 ? ~0ull : ((1ull << (1u << inputs)) - 1);
}

static bool covers(uint8_t care, uint8_t value, unsigned minterm) {
    return (minterm & care) == value;
}

static bool is_implicant(int inputs, uint64_t table, uint8_t care, uint8_t value) {
    for (unsigned m = 0; m < (1u << inputs); m++) {
        if (covers(care, value, m) && !((table >> m) & 1)) return false;
    }
    return true;
}

std::vector<Term> prime_implicants(int inputs, uint64_t table) {
    std::vector<Term> primes;
    unsigned all = 1u << inputs;
    for (unsigned care = 0; care < all; care++) {
        for (unsigned value = care;; value = (value - 1) & care) {
            if (is_implicant(inputs, table, care, value)) {
                bool prime = true;
                for (int i = 0; i < inputs && prime; i++) {
                    unsigned bit = 1u << i;
                    if ((care & bit) && is_implicant(inputs, table, care & ~bit, value & ~bit)) prime = false;
                }
                if (prime) primes.push_back({uint8_t(care), uint8_t(value)});
            }
            if (value == 0) break;
        }
    }
    return primes;
}

Function make_function(int inputs, uint64_t table) {
    Function function;
    function.inputs = inputs;
    function.table = table & table_mask(inputs);
    function.ones = prime_implicants(inputs, function.table);
    function.zeros = prime_implicants(inputs, ~function.table & table_mask(inputs));
    return function;
}

// Expression parser
namespace {

struct Parser {
    const std::string &text;
    const std::vector<std::string> &names;
    std::string &error;
    size_t position = 0;
    uint64_t mask;

    Parser(const std::string &t, const std::vector<std::string> &n, std::string &e)
        : text(t), names(n), error(e), mask(table_mask(int(n.size()))) {}

    void skip() {
        while (position < text.size() && isspace(static_cast<unsigned char>(text[position]))) position++;
    }

    bool starts_factor() {
        skip();
        if (position >= text.size()) return false;
        char c = text[position];
        return c == '(' || c == '!' || isalnum(static_cast<unsigned char>(c)) || c == '_';
    }

    uint64_t variable(int index) {
        uint64_t table = 0;
        for (unsigned m = 0; m < (1u << names.size()); m++) {
            if ((m >> index) & 1) table |= 1ull << m;
        }
        return table;
    }

    uint64_t primary() {
        skip();
        if (position >= text.size()) {
            error = "expression ends early";
            return 0;
        }
        char c = text[position];
        if (c == '(') {
            position++;
            uint64_t value = expression();
            skip();
            if (position >= text.size() || text[position] != ')') {
                error = "missing )";
                return 0;
            }
            position++;
            return value;
        }
        if (c == '!') {
            position++;
            return ~primary() & mask;
        }
        size_t start = position;
        while (position < text.size() &&
               (isalnum(static_cast<unsigned char>(text[position])) || text[position] == '_')) {
            position++;
        }
        std::string word = text.substr(start, position - start);
        if (word.empty()) {
            error = std::string("unexpected character ") + c;
            position++;
            return 0;
        }
        if (word == "0") return 0;
        if (word == "1") return mask;
        for (size_t i = 0; i < names.size(); i++) {
            if (names[i] == word) return variable(int(i));
        }
        error = "unknown pin " + word;
        return 0;
    }

    uint64_t unary() {
        uint64_t value = primary();
        skip();
        while (position < text.size() && text[position] == '\'') {
            value = ~value & mask;
            position++;
            skip();
        }
        return value;
    }

    uint64_t exclusive() {
        uint64_t value = unary();
        skip();
        while (position < text.size() && text[position] == '^') {
            position++;
            value ^= unary();
            skip();
        }
        return value;
    }

    uint64_t product() {
        uint64_t value = exclusive();
        for (;;) {
            skip();
            if (position < text.size() && (text[position] == '*' || text[position] == '&')) {
                position++;
                value &= exclusive();
            } else if (starts_factor()) {
                value &= exclusive();
            } else {
                return value;
            }
        }
    }

    uint64_t expression() {
        uint64_t value = product();
        skip();
        while (position < text.size() && (text[position] == '+' || text[position] == '|')) {
            position++;
            value |= product();
            skip();
        }
        return value;
    }
};

}  // namespace

uint64_t parse_expression(const std::string &text, const std::vector<std::string> &names, std::string &error) {
    Parser parser(text, names, error);
    uint64_t value = parser.expression();
    parser.skip();
    if (error.empty() && parser.position != text.size()) error = "trailing text in \"" + text + "\"";
    return value & parser.mask;
}

}  // namespace atpg
