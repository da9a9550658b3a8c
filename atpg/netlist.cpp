#include "netlist.h"

#include <cctype>
#include <fstream>
#include <sstream>

namespace atpg {

namespace {

enum class TokenKind { End, Identifier, Number, Symbol };

struct Token {
    TokenKind kind = TokenKind::End;
    std::string text;
    int line = 0;
};

class Lexer {
public:
    explicit Lexer(const std::string &text) : text_(text) {}

    Token next() {
        skip();
        Token token;
        token.line = line_;
        if (at_ >= text_.size()) return token;
        char c = text_[at_];
        if (c == '\\') {
            size_t start = ++at_;
            while (at_ < text_.size() && !isspace(static_cast<unsigned char>(text_[at_]))) at_++;
            token.kind = TokenKind::Identifier;
            token.text = text_.substr(start, at_ - start);
        } else if (isalpha(static_cast<unsigned char>(c)) || c == '_') {
            size_t start = at_;
            while (at_ < text_.size() &&
                   (isalnum(static_cast<unsigned char>(text_[at_])) || text_[at_] == '_' || text_[at_] == '$')) {
                at_++;
            }
            token.kind = TokenKind::Identifier;
            token.text = text_.substr(start, at_ - start);
        } else if (isdigit(static_cast<unsigned char>(c)) || c == '\'') {
            size_t start = at_;
            while (at_ < text_.size() && (isalnum(static_cast<unsigned char>(text_[at_])) || text_[at_] == '\'' ||
                                          text_[at_] == '_')) {
                at_++;
            }
            token.kind = TokenKind::Number;
            token.text = text_.substr(start, at_ - start);
        } else {
            at_++;
            token.kind = TokenKind::Symbol;
            token.text = std::string(1, c);
        }
        return token;
    }

private:
    const std::string &text_;
    size_t at_ = 0;
    int line_ = 1;

    void skip() {
        while (at_ < text_.size()) {
            char c = text_[at_];
            if (c == '\n') {
                line_++;
                at_++;
            } else if (isspace(static_cast<unsigned char>(c))) {
                at_++;
            } else if (c == '/' && at_ + 1 < text_.size() && text_[at_ + 1] == '/') {
                while (at_ < text_.size() && text_[at_] != '\n') at_++;
            } else if (c == '/' && at_ + 1 < text_.size() && text_[at_ + 1] == '*') {
                at_ += 2;
                while (at_ + 1 < text_.size() && !(text_[at_] == '*' && text_[at_ + 1] == '/')) {
                    line_ += text_[at_] == '\n';
                    at_++;
                }
                at_ += 2;
            } else {
                return;
            }
        }
    }
};

class Parser {
public:
    Parser(const std::string &text, const std::string &path, NetlistText &netlist)
        : lexer_(text), path_(path), netlist_(netlist) {
        advance();
    }

    bool parse(std::string &error) {
        parse_module();
        error = error_;
        return error_.empty();
    }

private:
    Lexer lexer_;
    const std::string &path_;
    NetlistText &netlist_;
    Token token_;
    std::string error_;

    void advance() { token_ = lexer_.next(); }

    bool fail(const std::string &message) {
        if (error_.empty()) error_ = path_ + ":" + std::to_string(token_.line) + ": " + message;
        return false;
    }

    bool is(const char *symbol) const { return token_.kind == TokenKind::Symbol && token_.text == symbol; }

    bool expect(const char *symbol) {
        if (!is(symbol)) return fail(std::string("expected ") + symbol + " before " + token_.text);
        advance();
        return true;
    }

    bool identifier(std::string &name) {
        if (token_.kind != TokenKind::Identifier) return fail("expected a name before " + token_.text);
        name = token_.text;
        advance();
        return true;
    }

    bool number(int &value) {
        if (token_.kind != TokenKind::Number) return fail("expected a number before " + token_.text);
        value = std::stoi(token_.text);
        advance();
        return true;
    }

    bool range(int &msb, int &lsb) {
        if (!expect("[") || !number(msb) || !expect(":") || !number(lsb) || !expect("]")) return false;
        return true;
    }

    static void expand(const std::string &name, int msb, int lsb, std::vector<std::string> &bits) {
        int step = msb >= lsb ? -1 : 1;
        for (int bit = msb;; bit += step) {
            bits.push_back(name + "[" + std::to_string(bit) + "]");
            if (bit == lsb) break;
        }
    }

    bool constant(const std::string &text, std::vector<std::string> &bits) {
        size_t quote = text.find('\'');
        if (quote == std::string::npos) return fail("unsized constant " + text + " in a connection");
        int width = quote == 0 ? 32 : std::stoi(text.substr(0, quote));
        char base = char(tolower(text[quote + 1]));
        std::string digits = text.substr(quote + 2);
        std::vector<int> values;
        for (char d : digits) {
            if (d == '_') continue;
            int digit;
            if (isdigit(static_cast<unsigned char>(d))) digit = d - '0';
            else if (isxdigit(static_cast<unsigned char>(d))) digit = tolower(d) - 'a' + 10;
            else return fail("constant " + text + " has an unknown or undriven bit");
            int per = base == 'b' ? 1 : base == 'o' ? 3 : base == 'h' ? 4 : 0;
            if (per == 0) return fail("constant " + text + " is not binary, octal or hex");
            for (int i = per - 1; i >= 0; i--) values.push_back((digit >> i) & 1);
        }
        std::vector<std::string> result;
        for (int i = 0; i < width; i++) {
            int index = int(values.size()) - width + i;
            result.push_back(index >= 0 && values[index] ? "1'b1" : "1'b0");
        }
        bits.insert(bits.end(), result.begin(), result.end());
        return true;
    }

    bool expression(std::vector<std::string> &bits) {
        if (is("{")) {
            advance();
            for (;;) {
                if (!expression(bits)) return false;
                if (is(",")) {
                    advance();
                    continue;
                }
                return expect("}");
            }
        }
        if (token_.kind == TokenKind::Number) {
            std::string text = token_.text;
            advance();
            return constant(text, bits);
        }
        std::string name;
        if (!identifier(name)) return false;
        if (is("[")) {
            advance();
            int msb = 0, lsb = 0;
            if (!number(msb)) return false;
            if (is(":")) {
                advance();
                if (!number(lsb) || !expect("]")) return false;
                expand(name, msb, lsb, bits);
                return true;
            }
            if (!expect("]")) return false;
            bits.push_back(name + "[" + std::to_string(msb) + "]");
            return true;
        }
        auto vector = netlist_.vectors.find(name);
        if (vector != netlist_.vectors.end()) {
            expand(name, vector->second.first, vector->second.second, bits);
        } else {
            bits.push_back(name);
        }
        return true;
    }

    bool declaration(const std::string &keyword) {
        int msb = 0, lsb = 0;
        bool vector = false;
        if (is("[")) {
            if (!range(msb, lsb)) return false;
            vector = true;
        }
        for (;;) {
            std::string name;
            if (!identifier(name)) return false;
            if (vector) netlist_.vectors[name] = {msb, lsb};
            if (keyword != "wire") {
                bool found = false;
                for (auto &port : netlist_.ports) {
                    if (port.name == name) {
                        port.output = keyword == "output";
                        port.vector = vector;
                        port.msb = msb;
                        port.lsb = lsb;
                        found = true;
                    }
                }
                if (!found) return fail(keyword + " " + name + " is not in the port list");
            }
            if (is(",")) {
                advance();
                continue;
            }
            return expect(";");
        }
    }

    bool instance(const std::string &cell, int line) {
        InstanceText instance;
        instance.cell = cell;
        instance.line = line;
        if (is("#")) return fail("parameters on instance of " + cell + " are not supported");
        if (!identifier(instance.name) || !expect("(")) return false;
        while (!is(")")) {
            if (!is(".")) return fail("instance " + instance.name + " connects a pin by position");
            advance();
            Connection connection;
            connection.line = token_.line;
            if (!identifier(connection.pin) || !expect("(")) return false;
            if (!is(")") && !expression(connection.bits)) return false;
            if (!expect(")")) return false;
            instance.connections.push_back(std::move(connection));
            if (is(",")) advance();
            else if (!is(")")) return fail("expected , or ) in instance " + instance.name);
        }
        advance();
        if (!expect(";")) return false;
        netlist_.instances.push_back(std::move(instance));
        return true;
    }

    void parse_module() {
        std::string keyword;
        if (!identifier(keyword) || keyword != "module") {
            fail("expected module");
            return;
        }
        if (!identifier(netlist_.module)) return;
        if (is("(")) {
            advance();
            while (!is(")")) {
                std::string name;
                if (!identifier(name)) return;
                if (name == "input" || name == "output" || name == "inout" || name == "wire") {
                    fail("ports declared in the module header are not supported");
                    return;
                }
                netlist_.ports.push_back({name, false, false, 0, 0});
                if (is(",")) advance();
                else if (!is(")")) {
                    fail("expected , or ) in the port list");
                    return;
                }
            }
            advance();
        }
        if (!expect(";")) return;
        for (;;) {
            if (token_.kind == TokenKind::End) {
                fail("file ends before endmodule");
                return;
            }
            int line = token_.line;
            std::string word;
            if (!identifier(word)) return;
            if (word == "endmodule") break;
            if (word == "input" || word == "output" || word == "wire") {
                if (!declaration(word)) return;
            } else if (word == "inout" || word == "reg" || word == "supply0" || word == "supply1" || word == "tri") {
                fail("unsupported declaration " + word);
                return;
            } else if (word == "assign") {
                std::vector<std::string> left, right;
                if (!expression(left) || !expect("=") || !expression(right) || !expect(";")) return;
                if (left.size() != right.size()) {
                    fail("assign of " + std::to_string(right.size()) + " bits to " + std::to_string(left.size()));
                    return;
                }
                for (size_t i = 0; i < left.size(); i++) netlist_.assigns.emplace_back(left[i], right[i]);
            } else {
                if (!instance(word, line)) return;
            }
        }
        if (token_.kind != TokenKind::End) fail("text after endmodule (one module a file)");
    }
};

}  // namespace

bool read_verilog(const std::string &path, NetlistText &netlist, std::string &error) {
    std::ifstream stream(path, std::ios::binary);
    if (!stream) {
        error = "cannot open netlist " + path;
        return false;
    }
    std::stringstream buffer;
    buffer << stream.rdbuf();
    std::string text = buffer.str();
    Parser parser(text, path, netlist);
    return parser.parse(error);
}

}  // namespace atpg
