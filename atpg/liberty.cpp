#include "liberty.h"

#include <cctype>
#include <cstring>
#include <fstream>
#include <memory>
#include <set>
#include <sstream>

namespace atpg {

int LibraryCell::pin(const std::string &pin_name) const {
    for (size_t i = 0; i < pins.size(); i++) {
        if (pins[i].name == pin_name) return int(i);
    }
    return -1;
}

namespace {

struct Group {
    std::string type;
    std::vector<std::string> arguments;
    std::vector<std::pair<std::string, std::string>> attributes;
    std::vector<std::unique_ptr<Group>> children;

    std::string attribute(const std::string &name) const {
        for (auto &entry : attributes) {
            if (entry.first == name) return entry.second;
        }
        return "";
    }
    bool has(const std::string &name) const {
        for (auto &entry : attributes) {
            if (entry.first == name) return true;
        }
        return false;
    }
};

const std::set<std::string> kept_groups = {"library", "cell", "pin", "bus", "type", "ff", "latch", "statetable", "memory"};

class Reader {
public:
    Reader(const std::string &text, const std::string &path) : text_(text), path_(path) {}

    std::unique_ptr<Group> read(std::string &error) {
        auto root = std::make_unique<Group>();
        root->type = "file";
        body(*root, true);
        error = error_;
        return root;
    }

private:
    const std::string &text_;
    const std::string &path_;
    size_t at_ = 0;
    std::string error_;

    int line() const {
        int count = 1;
        for (size_t i = 0; i < at_ && i < text_.size(); i++) count += text_[i] == '\n';
        return count;
    }

    void fail(const std::string &message) {
        if (error_.empty()) error_ = path_ + ":" + std::to_string(line()) + ": " + message;
    }

    void skip_space() {
        while (at_ < text_.size()) {
            char c = text_[at_];
            if (isspace(static_cast<unsigned char>(c))) {
                at_++;
            } else if (c == '\\' && at_ + 1 < text_.size() && (text_[at_ + 1] == '\n' || text_[at_ + 1] == '\r')) {
                at_ += 2;
            } else if (c == '/' && at_ + 1 < text_.size() && text_[at_ + 1] == '*') {
                size_t end = text_.find("*/", at_ + 2);
                at_ = end == std::string::npos ? text_.size() : end + 2;
            } else if (c == '/' && at_ + 1 < text_.size() && text_[at_ + 1] == '/') {
                while (at_ < text_.size() && text_[at_] != '\n') at_++;
            } else {
                return;
            }
        }
    }

    // A token: punctuation, a quoted string (without quotes) or a word
    std::string token(bool &quoted) {
        skip_space();
        quoted = false;
        if (at_ >= text_.size()) return "";
        char c = text_[at_];
        if (strchr("(){}:;,", c)) {
            at_++;
            return std::string(1, c);
        }
        if (c == '"') {
            size_t end = at_ + 1;
            while (end < text_.size() && text_[end] != '"') end += text_[end] == '\\' ? 2 : 1;
            std::string value = text_.substr(at_ + 1, end - at_ - 1);
            at_ = end + 1;
            quoted = true;
            return value;
        }
        size_t start = at_;
        while (at_ < text_.size()) {
            char d = text_[at_];
            if (isspace(static_cast<unsigned char>(d)) || strchr("(){}:;,\"", d)) break;
            if (d == '\\' && at_ + 1 < text_.size() && (text_[at_ + 1] == '\n' || text_[at_ + 1] == '\r')) break;
            at_++;
        }
        return text_.substr(start, at_ - start);
    }

    std::string peek() {
        size_t saved = at_;
        bool quoted;
        std::string value = token(quoted);
        at_ = saved;
        return quoted ? "\"" : value;
    }

    void skip_group() {
        int depth = 1;
        while (at_ < text_.size() && depth > 0) {
            char c = text_[at_];
            if (c == '"') {
                at_++;
                while (at_ < text_.size() && text_[at_] != '"') at_ += text_[at_] == '\\' ? 2 : 1;
                at_++;
            } else if (c == '/' && at_ + 1 < text_.size() && text_[at_ + 1] == '*') {
                size_t end = text_.find("*/", at_ + 2);
                at_ = end == std::string::npos ? text_.size() : end + 2;
            } else {
                depth += c == '{';
                depth -= c == '}';
                at_++;
            }
        }
        if (depth > 0) fail("group not closed");
    }

    void body(Group &group, bool top) {
        bool quoted;
        while (error_.empty()) {
            std::string name = token(quoted);
            if (name.empty() && !quoted) {
                if (!top) fail("file ends inside a group");
                return;
            }
            if (name == "}" && !quoted) {
                if (top) fail("unexpected }");
                return;
            }
            if (name == ";" && !quoted) continue;
            std::string next = token(quoted);
            if (next == ":" && !quoted) {
                std::string value;
                for (;;) {
                    std::string part = token(quoted);
                    if ((part == ";" && !quoted) || (part.empty() && !quoted)) break;
                    if (part == "}" && !quoted) {
                        at_--;
                        break;
                    }
                    if (!value.empty()) value += " ";
                    value += part;

                    // A value ends at its semicolon, or at the line end where the semicolon is left out
                    bool newline = false;
                    while (at_ < text_.size() && isspace(static_cast<unsigned char>(text_[at_]))) {
                        newline |= text_[at_] == '\n';
                        at_++;
                    }
                    if (at_ < text_.size() && text_[at_] == ';') {
                        at_++;
                        break;
                    }
                    if (newline) break;
                }
                group.attributes.emplace_back(name, value);
            } else if (next == "(" && !quoted) {
                std::vector<std::string> arguments;
                for (;;) {
                    std::string part = token(quoted);
                    if (part == ")" && !quoted) break;
                    if (part.empty() && !quoted) {
                        fail("argument list not closed");
                        return;
                    }
                    if (part == "," && !quoted) continue;
                    arguments.push_back(part);
                }
                std::string after = peek();
                if (after == "{") {
                    token(quoted);
                    if (kept_groups.count(name)) {
                        auto child = std::make_unique<Group>();
                        child->type = name;
                        child->arguments = arguments;
                        body(*child, false);
                        group.children.push_back(std::move(child));
                    } else {
                        skip_group();
                    }
                } else {
                    std::string joined;
                    for (auto &argument : arguments) joined += (joined.empty() ? "" : ",") + argument;
                    group.attributes.emplace_back(name, joined);
                }
            } else {
                fail("cannot parse near " + name + " " + next);
                return;
            }
        }
    }
};

}  // namespace

bool Library::read(const std::string &path, std::string &error) {
    std::ifstream stream(path, std::ios::binary);
    if (!stream) {
        error = "cannot open Liberty file " + path;
        return false;
    }
    std::stringstream buffer;
    buffer << stream.rdbuf();
    std::string text = buffer.str();
    Reader reader(text, path);
    auto root = reader.read(error);
    if (!error.empty()) return false;

    for (auto &library : root->children) {
        if (library->type != "library") continue;
        std::map<std::string, std::pair<int, int>> bus_types;
        for (auto &child : library->children) {
            if (child->type == "type" && !child->arguments.empty()) {
                bus_types[child->arguments[0]] = {std::stoi(child->attribute("bit_from")),
                                                  std::stoi(child->attribute("bit_to"))};
            }
        }
        for (auto &cell_group : library->children) {
            if (cell_group->type != "cell" || cell_group->arguments.empty()) continue;
            std::string name = cell_group->arguments[0];
            if (cells_.count(name)) continue;
            LibraryCell cell;
            cell.name = name;
            bool sequential = false, memory = false, latch = false;
            std::string next_state, clear, preset, clear_preset, clocked_on;
            for (auto &child : cell_group->children) {
                if (child->type == "pin" && !child->arguments.empty()) {
                    std::string direction = child->attribute("direction");
                    if (direction == "internal") continue;
                    for (auto &pin_name : child->arguments) {
                        cell.pins.push_back({pin_name, direction == "output", child->attribute("function")});
                    }
                } else if (child->type == "bus" && !child->arguments.empty()) {
                    std::string type = child->attribute("bus_type");
                    auto found = bus_types.find(type);
                    if (found == bus_types.end()) {
                        error = path + ": cell " + name + " bus " + child->arguments[0] + " has unknown type " + type;
                        return false;
                    }
                    int from = found->second.first, to = found->second.second;
                    int step = from <= to ? 1 : -1;
                    bool output = child->attribute("direction") == "output";
                    for (int bit = from;; bit += step) {
                        cell.pins.push_back({child->arguments[0] + "[" + std::to_string(bit) + "]", output, ""});
                        if (bit == to) break;
                    }
                } else if (child->type == "ff") {
                    sequential = true;
                    next_state = child->attribute("next_state");
                    clear = child->attribute("clear");
                    preset = child->attribute("preset");
                    clear_preset = child->attribute("clear_preset_var1");
                    clocked_on = child->attribute("clocked_on");
                } else if (child->type == "latch" || child->type == "statetable") {
                    latch = true;
                } else if (child->type == "memory") {
                    memory = true;
                }
            }

            // Kinds: each sequential form gets a fixed model, and anything else is refused
            std::set<std::string> pin_names;
            std::set<std::string> outputs;
            for (auto &pin : cell.pins) {
                pin_names.insert(pin.name);
                if (pin.output) outputs.insert(pin.name);
            }
            auto equal_function = [&](const std::string &text, const std::vector<std::string> &names,
                                      uint64_t expected) {
                std::string problem;
                uint64_t table = parse_expression(text, names, problem);
                return problem.empty() && table == expected;
            };
            if (memory || name.rfind("fakeram", 0) == 0 || name.rfind("fakeregfile", 0) == 0) {
                cell.kind = CellKind::Memory;
            } else if (cell_group->has("clock_gating_integrated_cell")) {
                if (pin_names == std::set<std::string>{"CLK", "ENA", "SE", "GCLK"} && outputs == std::set<std::string>{"GCLK"}) {
                    cell.kind = CellKind::ClockGate;
                } else {
                    cell.problem = "clock gate with pins other than CLK, ENA, SE and GCLK";
                }
            } else if (sequential) {
                bool qn_state = cell.pin("QN") >= 0 && cell.pins[cell.pin("QN")].function == "IQN";
                if (pin_names == std::set<std::string>{"CLK", "D", "SE", "SI", "QN"} && qn_state && clocked_on == "CLK" &&
                    equal_function(next_state, {"D", "SE", "SI"}, 0x1d)) {
                    // IQN = !(SE ? SI : D) over minterms of D, SE, SI
                    cell.kind = CellKind::ScanFlop;
                } else if (pin_names == std::set<std::string>{"CLK", "D", "RESETN", "SETN", "QN"} && qn_state &&
                           clocked_on == "CLK" && next_state == "!D" && clear == "!SETN" && preset == "!RESETN" &&
                           clear_preset == "L") {
                    cell.kind = CellKind::AsyncFlop;
                } else {
                    cell.problem = "flop of a form without a model (next_state " + next_state + ")";
                }
            } else if (latch) {
                cell.problem = "latch or state table without a model";
            } else {
                std::vector<std::string> input_names;
                for (size_t i = 0; i < cell.pins.size(); i++) {
                    if (cell.pins[i].output) {
                        if (cell.output >= 0) cell.problem = "more than one output";
                        cell.output = int(i);
                    } else {
                        cell.inputs.push_back(int(i));
                        input_names.push_back(cell.pins[i].name);
                    }
                }
                if (cell.output < 0) {
                    if (cell.pins.empty()) cell.problem = "no pins";
                    else cell.problem = "no output";
                } else if (cell.pins[cell.output].function.empty()) {
                    cell.problem = "output " + cell.pins[cell.output].name + " without a function";
                } else if (int(input_names.size()) > MAX_INPUTS) {
                    cell.problem = "more than six inputs";
                } else if (cell.problem.empty()) {
                    std::string problem;
                    uint64_t table = parse_expression(cell.pins[cell.output].function, input_names, problem);
                    if (!problem.empty()) {
                        cell.problem = "function: " + problem;
                    } else {
                        cell.kind = CellKind::Combinational;
                        cell.function = make_function(int(input_names.size()), table);
                    }
                }
            }
            cells_[name] = std::move(cell);
        }
    }
    return true;
}

const LibraryCell *Library::find(const std::string &name) const {
    auto found = cells_.find(name);
    return found == cells_.end() ? nullptr : &found->second;
}

}  // namespace atpg
