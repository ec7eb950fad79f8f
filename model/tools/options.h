// Command-line options and hex output shared by the model tools
#pragma once

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <exception>
#include <string>

namespace l1tt::tools {

// "--name value" pairs; anything else is an error
inline std::map<std::string, std::string> parse_options(int argc, char** argv,
                                                        const std::string& usage) {
  std::map<std::string, std::string> options;
  for (int i = 1; i < argc; i++) {
    std::string name = argv[i];
    if (name.rfind("--", 0) != 0 || i + 1 >= argc) {
      std::fprintf(stderr, "usage: %s %s\n", argv[0], usage.c_str());
      std::exit(2);
    }
    options[name.substr(2)] = argv[++i];
  }
  return options;
}

inline std::string required(const std::map<std::string, std::string>& options,
                            const std::string& name) {
  auto it = options.find(name);
  if (it == options.end()) {
    std::fprintf(stderr, "missing option --%s\n", name.c_str());
    std::exit(2);
  }
  return it->second;
}

inline uint64_t number(const std::string& text) {
  size_t used = 0;
  uint64_t value = 0;
  try {
    value = std::stoull(text, &used, 0);
  } catch (const std::exception&) {
    used = 0;
  }
  if (text.empty() || used != text.size() || text[0] == '-') {
    std::fprintf(stderr, "not a number: %s\n", text.c_str());
    std::exit(2);
  }
  return value;
}

// --engines N, 1 to max_count, or the model's default
inline int engine_count(const std::map<std::string, std::string>& options, int default_count,
                        int max_count) {
  auto it = options.find("engines");
  if (it == options.end()) return default_count;
  const uint64_t count = number(it->second);
  if (count < 1 || count > static_cast<uint64_t>(max_count)) {
    std::fprintf(stderr, "--engines must be 1 to %d\n", max_count);
    std::exit(2);
  }
  return static_cast<int>(count);
}

inline FILE* open_output(const std::string& path) {
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) {
    std::perror(path.c_str());
    std::exit(1);
  }
  return file;
}

inline void close_output(FILE* file, const std::string& path) {
  if (std::ferror(file) || std::fclose(file) != 0) {
    std::fprintf(stderr, "%s: write failed\n", path.c_str());
    std::exit(1);
  }
}

}  // namespace l1tt::tools
