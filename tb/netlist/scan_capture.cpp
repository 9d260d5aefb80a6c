// Access to every flop and macro of the capture bench, by the names of the flop table.
#include <svdpi.h>
#include <verilated.h>
#include <verilated_syms.h>

#include "Vscan_capture_tb__Dpi.h"

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

namespace {

const std::string kPrefix = "scan_capture_tb.dut.";

struct Flop {
  CData* state;
  CData* preset;
};

std::map<std::string, Flop> registered_flops;
std::map<std::string, svScope> registered_macros;
std::vector<Flop> flops;      // table order
std::vector<svScope> macros;  // table order
std::map<int, std::string> loaded_states;
std::map<std::pair<std::string, int>, std::string> streams;
std::ofstream out;

bool ends_with(const std::string& text, const std::string& end) {
  return text.size() > end.size() && text.compare(text.size() - end.size(), end.size(), end) == 0;
}

// Every flop model and macro word of the simulation, under the names of the flop table: the bench's
// prefix and the model's own level taken off. The flops are reached through their public variables,
// since an exported function in each of them made the top's model over a gigabyte of C++.
int find_scopes() {
  int problems = 0;
  for (const auto& [name, scope] : *Verilated::scopeNameMap()) {
    std::string path = name;
    if (path.compare(0, kPrefix.size(), kPrefix) != 0) continue;
    path = path.substr(kPrefix.size());
    if (ends_with(path, ".u_state")) {
      path.resize(path.size() - 8);
      VerilatedVar* state = scope->varFind("state");
      VerilatedVar* preset = scope->varFind("preset");
      if (state == nullptr || preset == nullptr) {
        std::printf("FAIL flop %s has no public state\n", path.c_str());
        ++problems;
        continue;
      }
      registered_flops[path] = {static_cast<CData*>(state->datap()), static_cast<CData*>(preset->datap())};
    } else if (ends_with(path, ".u_word")) {
      path.resize(path.size() - 7);
      registered_macros[path] = svGetScopeFromName(name);
    }
  }
  return problems;
}

uint64_t mix(uint64_t value) {
  value += 0x9e3779b97f4a7c15ULL;
  value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ULL;
  value = (value ^ (value >> 27)) * 0x94d049bb133111ebULL;
  return value ^ (value >> 31);
}

}  // namespace

// Reads the flop table and, for a reference run, the loaded states of the scan run.
// Returns the number of problems, each printed on a FAIL line.
extern "C" int capture_open(const char* table, const char* output, const char* scan_state) {
  int problems = find_scopes();
  std::ifstream in(table);
  if (!in) {
    std::printf("FAIL cannot read %s\n", table);
    return 1;
  }
  std::string line;
  std::getline(in, line);
  while (std::getline(in, line)) {
    std::istringstream fields(line);
    std::string kind, chain, position, after, path;
    if (!(fields >> kind >> chain >> position >> after >> path)) {
      std::printf("FAIL %s: cannot read '%s'\n", table, line.c_str());
      ++problems;
      continue;
    }
    bool known = kind == "macro" ? registered_macros.count(path) : registered_flops.count(path);
    if (!known) {
      std::printf("FAIL %s %s is not in the simulation\n", kind.c_str(), path.c_str());
      ++problems;
    } else if (kind == "macro") {
      macros.push_back(registered_macros[path]);
    } else {
      flops.push_back(registered_flops[path]);
    }
  }
  if (flops.size() != registered_flops.size() || macros.size() != registered_macros.size()) {
    std::printf("FAIL the table names %zu flops and %zu macros, the simulation holds %zu and %zu\n",
                flops.size(), macros.size(), registered_flops.size(), registered_macros.size());
    ++problems;
  }
  if (scan_state[0] != '\0') {
    std::ifstream scan(scan_state);
    if (!scan) {
      std::printf("FAIL cannot read %s\n", scan_state);
      return problems + 1;
    }
    int pattern = -1;
    while (std::getline(scan, line)) {
      std::istringstream fields(line);
      std::string tag, value;
      fields >> tag >> value;
      if (tag == "pattern") pattern = std::stoi(value);
      if (tag == "loaded") loaded_states[pattern] = value;
    }
  }
  out.open(output);
  if (!out) {
    std::printf("FAIL cannot write %s\n", output);
    ++problems;
  }
  std::printf("capture bench: %zu flops, %zu macros\n", flops.size(), macros.size());
  return problems;
}

// One random word a macro and pattern, the same in the scan and the reference run.
extern "C" void capture_macros(int seed, int pattern) {
  for (size_t index = 0; index < macros.size(); ++index) {
    svSetScope(macros[index]);
    for (int part = 0; part < 4; ++part) {
      uint64_t word = mix((uint64_t(seed) << 40) ^ (uint64_t(pattern) << 24) ^ (index << 2) ^ part);
      capture_word_set(part, int(uint32_t(word)));
    }
  }
}

extern "C" void capture_line(const char* text) { out << text << "\n"; }

// The state of every flop, in table order, on one line.
extern "C" void capture_save(const char* tag) {
  std::string bits(flops.size(), '0');
  for (size_t index = 0; index < flops.size(); ++index) bits[index] = *flops[index].state & 1 ? '1' : '0';
  out << tag << " " << bits << "\n";
}

// Presets every flop to the state that the scan run loaded in a pattern, for the next edge that the
// bench marks as loading. Returns 0 when that state was found.
extern "C" int capture_preset(int pattern) {
  auto found = loaded_states.find(pattern);
  if (found == loaded_states.end() || found->second.size() != flops.size()) return 1;
  for (size_t index = 0; index < flops.size(); ++index) *flops[index].preset = found->second[index] == '1';
  return 0;
}

// Flops whose state differs from the preset, after the loading edge.
extern "C" int capture_preset_misses() {
  int misses = 0;
  for (const Flop& flop : flops) misses += (*flop.state & 1) != *flop.preset;
  return misses;
}

extern "C" void capture_stream(const char* tag, int chain, svBit value) {
  streams[{tag, chain}] += value ? '1' : '0';
}

extern "C" void capture_flush() {
  for (const auto& [key, bits] : streams) out << key.first << " " << key.second << " " << bits << "\n";
  streams.clear();
  out.flush();
}
