// SHA-256 of a file, for the pattern file's netlist line
#pragma once

#include <string>

namespace atpg {

std::string sha256_file(const std::string &path);

}  // namespace atpg
