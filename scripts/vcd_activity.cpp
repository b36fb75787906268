// Toggle counts and time at one of every bit of one scope of a VCD file.
//
// usage: vcd_activity DUMP.vcd SCOPE OUT.tsv [FROM_PS [TO_PS] | WINDOW]
//   SCOPE is the dotted path of the scope whose own variables are counted
//   (for example maesteg_tb.dut); scopes below it are left out.
//   WINDOW (SCOPE.NAME of a one-bit variable) counts only from its first
//   rise to its last fall, found in a first pass over the dump.
//   OUT.tsv: a head line, then name, toggles, ps at one, ps at x or z, for
//   each bit, and a last line "window FROM TO" with the counted span in ps.
//
// A bit that changes more than once in one time step counts only the change
// from its value before the step to its value after it, so zero-delay
// glitches are not counted. Changes to or from x or z are not toggles.
#include <cctype>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

struct Bit {
  char value = 'x';        // value now
  char step_start = 'x';   // value before the current step
  int64_t step = -1;       // time of the step in which it last changed
  int64_t since = 0;       // time since which it holds value
  int64_t toggles = 0;
  int64_t high_ps = 0;
  int64_t unknown_ps = 0;
};

struct Var {
  std::string name;
  int width;
  int msb, lsb;
  size_t first;  // index of its bit lsb..msb in bits
};

static int64_t from_ps = 0, to_ps = INT64_MAX;

static void hold(Bit &b, int64_t until) {
  int64_t start = std::max(b.since, from_ps);
  int64_t end = std::min(until, to_ps);
  if (end > start) {
    if (b.value == '1') b.high_ps += end - start;
    else if (b.value != '0') b.unknown_ps += end - start;
  }
  b.since = until;
}

static void change(Bit &b, char v, int64_t now) {
  if (v == 'X' || v == 'Z' || v == 'z') v = 'x';
  if (b.step == now) {
    // a second change in the same step: undo the first one's toggle
    bool was = (b.step_start == '0' || b.step_start == '1') && (b.value == '0' || b.value == '1') &&
               b.step_start != b.value;
    bool is = (b.step_start == '0' || b.step_start == '1') && (v == '0' || v == '1') && b.step_start != v;
    if (now >= from_ps && now < to_ps) b.toggles += (int64_t)is - (int64_t)was;
    b.value = v;
    return;
  }
  if (v == b.value) return;
  hold(b, now);
  b.step_start = b.value;
  b.step = now;
  if ((b.value == '0' || b.value == '1') && (v == '0' || v == '1') && now >= from_ps && now < to_ps) b.toggles++;
  b.value = v;
}

// first rise and last fall of one variable, by its dotted path
static bool find_window(const char *path, const std::string &wanted, int64_t &rise, int64_t &fall) {
  std::ifstream in(path);
  std::vector<std::string> scope;
  std::string line, word, code;
  bool header = true;
  while (header && std::getline(in, line)) {
    std::istringstream ws(line);
    ws >> word;
    if (word == "$scope") {
      std::string kind, name;
      ws >> kind >> name;
      scope.push_back(name);
    } else if (word == "$upscope") {
      if (!scope.empty()) scope.pop_back();
    } else if (word == "$var") {
      std::string kind, var_code, name;
      int width;
      ws >> kind >> width >> var_code >> name;
      std::string full;
      for (const std::string &level : scope) full += level + ".";
      if (full + name == wanted && width == 1) code = var_code;
    } else if (word == "$enddefinitions") {
      header = false;
    }
  }
  if (code.empty()) return false;
  int64_t now = 0;
  char value = 'x';
  rise = -1;
  fall = -1;
  while (std::getline(in, line)) {
    if (line.empty()) continue;
    if (line[0] == '#') {
      now = std::strtoll(line.c_str() + 1, nullptr, 10);
    } else if ((line[0] == '0' || line[0] == '1') && line.compare(1, std::string::npos, code) == 0) {
      if (line[0] == '1' && value != '1' && rise < 0) rise = now;
      if (line[0] == '0' && value == '1') fall = now;
      value = line[0];
    }
  }
  return rise >= 0 && fall > rise;
}

int main(int argc, char **argv) {
  if (argc < 4) {
    std::cerr << "usage: vcd_activity DUMP.vcd SCOPE OUT.tsv [FROM_PS [TO_PS] | WINDOW]\n";
    return 2;
  }
  std::string scope_wanted = argv[2];
  if (argc > 4 && !std::isdigit((unsigned char)argv[4][0])) {
    if (!find_window(argv[1], argv[4], from_ps, to_ps)) {
      std::cerr << "vcd_activity: no rise and fall of " << argv[4] << "\n";
      return 1;
    }
  } else {
    if (argc > 4) from_ps = std::strtoll(argv[4], nullptr, 10);
    if (argc > 5) to_ps = std::strtoll(argv[5], nullptr, 10);
  }
  std::ifstream in(argv[1]);
  if (!in) {
    std::cerr << "vcd_activity: cannot read " << argv[1] << "\n";
    return 1;
  }
  std::vector<std::string> scope;
  std::vector<Var> vars;
  std::vector<Bit> bits;
  std::unordered_map<std::string, std::vector<size_t>> by_code;  // code -> vars
  std::string line, word;
  bool header = true, timescale_ps = false;
  int64_t now = 0, last = 0;
  // header
  while (header && std::getline(in, line)) {
    std::istringstream ws(line);
    ws >> word;
    if (word == "$timescale") {
      std::string rest, t;
      while (ws >> t && t != "$end") rest += t;
      if (rest.empty()) {  // value on the next line
        std::getline(in, line);
        std::istringstream ts(line);
        while (ts >> t && t != "$end") rest += t;
      }
      timescale_ps = (rest == "1ps");
      if (!timescale_ps) {
        std::cerr << "vcd_activity: timescale " << rest << " is not 1ps\n";
        return 1;
      }
    } else if (word == "$scope") {
      std::string kind, name;
      ws >> kind >> name;
      scope.push_back(name);
    } else if (word == "$upscope") {
      if (!scope.empty()) scope.pop_back();
    } else if (word == "$var") {
      std::string kind, code, name, range;
      int width;
      ws >> kind >> width >> code >> name >> range;
      std::string path;
      for (size_t i = 0; i < scope.size(); i++) path += (i ? "." : "") + scope[i];
      if (path != scope_wanted || kind == "parameter") continue;
      Var v{name, width, width - 1, 0, bits.size()};
      if (range.size() > 2 && range[0] == '[') {
        int a = 0, b = 0;
        if (std::sscanf(range.c_str(), "[%d:%d]", &a, &b) == 2) { v.msb = a; v.lsb = b; }
        else if (std::sscanf(range.c_str(), "[%d]", &a) == 1) { v.msb = a; v.lsb = a; }
      } else if (width == 1) {
        v.msb = v.lsb = -1;  // a scalar
      }
      bits.resize(bits.size() + width);
      by_code[code].push_back(vars.size());
      vars.push_back(v);
    } else if (word == "$enddefinitions") {
      header = false;
    }
  }
  if (!timescale_ps || vars.empty()) {
    std::cerr << "vcd_activity: no timescale or no variable in scope " << scope_wanted << "\n";
    return 1;
  }
  // value changes
  while (std::getline(in, line)) {
    if (line.empty()) continue;
    char c = line[0];
    if (c == '#') {
      now = std::strtoll(line.c_str() + 1, nullptr, 10);
      last = now;
    } else if (c == '0' || c == '1' || c == 'x' || c == 'X' || c == 'z' || c == 'Z') {
      auto it = by_code.find(line.substr(1));
      if (it == by_code.end()) continue;
      for (size_t vi : it->second) change(bits[vars[vi].first], c, now);
    } else if (c == 'b' || c == 'B') {
      size_t space = line.find(' ');
      if (space == std::string::npos) continue;
      auto it = by_code.find(line.substr(space + 1));
      if (it == by_code.end()) continue;
      std::string value = line.substr(1, space - 1);
      for (size_t vi : it->second) {
        const Var &v = vars[vi];
        // left-extend: 0 and 1 with 0, x and z with themselves
        for (int i = 0; i < v.width; i++) {
          int pos = (int)value.size() - 1 - i;
          char bv = pos >= 0 ? value[pos] : (value[0] == '1' ? '0' : value[0]);
          change(bits[v.first + i], bv, now);
        }
      }
    }
    // $dumpvars, $end, $comment and real values carry nothing counted
  }
  int64_t end = std::min(last, to_ps);
  int64_t start = from_ps;
  FILE *out = std::fopen(argv[3], "w");
  if (!out) {
    std::cerr << "vcd_activity: cannot write " << argv[3] << "\n";
    return 1;
  }
  std::fprintf(out, "name\ttoggles\thigh_ps\tunknown_ps\n");
  for (const Var &v : vars) {
    for (int i = 0; i < v.width; i++) {
      Bit &b = bits[v.first + i];
      hold(b, end);
      std::string name = v.name;
      if (v.msb >= 0) {
        int index = v.msb >= v.lsb ? v.lsb + i : v.lsb - i;
        name += "[" + std::to_string(index) + "]";
      }
      std::fprintf(out, "%s\t%lld\t%lld\t%lld\n", name.c_str(), (long long)b.toggles, (long long)b.high_ps,
                   (long long)b.unknown_ps);
    }
  }
  std::fprintf(out, "window\t%lld\t%lld\n", (long long)start, (long long)end);
  std::fclose(out);
  std::cerr << "vcd_activity: " << bits.size() << " bits of " << vars.size() << " variables, " << start << " to "
            << end << " ps\n";
  return 0;
}
