// ---------------------------------------------------------------------------
// vcd_activity.cpp
// Toggle density and duty per bit over VCD time windows
// ---------------------------------------------------------------------------
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <unordered_map>
#include <vector>

struct Window {
  std::string name;
  int64_t from;
  int64_t to;
};

struct Bit {
  std::string path;
  char value = '0';
  int64_t since = 0;
};

struct Signal {
  int width = 0;
  std::vector<int> bits;  // index into the bit table, leftmost bit first
};

static std::vector<Window> windows;
static std::vector<Bit> bits;
static std::vector<std::vector<uint64_t>> toggles;
static std::vector<std::vector<int64_t>> high_time;

static void usage() {
  std::fprintf(stderr, "usage: vcd_activity VCD SCOPE OUT_DIR NAME:FROM_PS:TO_PS...\n");
  std::exit(2);
}

static uint64_t code_value(const char *text, size_t length) {
  uint64_t value = 0;
  for (size_t i = length; i > 0; i--) value = value * 95 + uint64_t(text[i - 1] - 32);
  return value;
}

static void credit_high(int bit, int64_t from, int64_t to) {
  for (size_t w = 0; w < windows.size(); w++) {
    int64_t start = from > windows[w].from ? from : windows[w].from;
    int64_t end = to < windows[w].to ? to : windows[w].to;
    if (end > start) high_time[w][bit] += end - start;
  }
}

static void change(int bit, char value, int64_t now, bool initial) {
  Bit &state = bits[bit];
  char level = value == '1' ? '1' : '0';
  if (level == state.value) return;
  if (initial) {
    state.value = level;
    state.since = now;
    return;
  }
  if (state.value == '1') credit_high(bit, state.since, now);
  for (size_t w = 0; w < windows.size(); w++)
    if (now > windows[w].from && now <= windows[w].to) toggles[w][bit]++;
  state.value = level;
  state.since = now;
}

int main(int argc, char **argv) {
  if (argc < 5) usage();
  const char *vcd_name = argv[1];
  std::string scope = argv[2];
  std::string out_dir = argv[3];
  for (int i = 4; i < argc; i++) {
    char name[256];
    long long from, to;
    if (std::sscanf(argv[i], "%255[^:]:%lld:%lld", name, &from, &to) != 3 || to <= from) usage();
    windows.push_back({name, from, to});
  }

  FILE *vcd = std::fopen(vcd_name, "r");
  if (!vcd) {
    std::fprintf(stderr, "vcd_activity: cannot open %s\n", vcd_name);
    return 1;
  }
  static char buffer[1 << 20];
  std::setvbuf(vcd, nullptr, _IOFBF, 1 << 22);

  // Header
  std::unordered_map<uint64_t, int> code_index;
  std::vector<Signal> signals;
  std::vector<std::string> scopes;
  int64_t unit_ps = 0;
  std::string timescale;
  bool in_timescale = false;
  bool header_done = false;
  while (!header_done && std::fgets(buffer, sizeof buffer, vcd)) {
    char word[8][512];
    int count = std::sscanf(buffer, "%511s %511s %511s %511s %511s %511s %511s %511s", word[0], word[1],
                            word[2], word[3], word[4], word[5], word[6], word[7]);
    if (count <= 0) continue;
    if (in_timescale || !std::strcmp(word[0], "$timescale")) {
      timescale += buffer;
      in_timescale = timescale.find("$end") == std::string::npos;
      if (!in_timescale) {
        long long number = 0;
        char unit[16] = "";
        std::string text = timescale.substr(timescale.find("$timescale") + std::strlen("$timescale"));
        if (std::sscanf(text.c_str(), " %lld %15[a-z]", &number, unit) == 2) {
          if (!std::strcmp(unit, "ps")) unit_ps = number;
          else if (!std::strcmp(unit, "ns")) unit_ps = number * 1000;
        }
      }
    } else if (!std::strcmp(word[0], "$scope") && count >= 3) {
      scopes.push_back(word[2]);
    } else if (!std::strcmp(word[0], "$upscope")) {
      if (!scopes.empty()) scopes.pop_back();
    } else if (!std::strcmp(word[0], "$var") && count >= 6) {
      if (!std::strcmp(word[1], "real")) continue;
      std::string path;
      for (const std::string &part : scopes) path += part + "/";
      if (path.compare(0, scope.size() + 1, scope + "/") != 0) continue;
      path = path.substr(scope.size() + 1) + word[4];
      int width = std::atoi(word[2]);
      int msb = width - 1, lsb = 0;
      bool ranged = count >= 7 && word[5][0] == '[';
      if (ranged && std::sscanf(word[5], "[%d:%d]", &msb, &lsb) != 2) {
        if (std::sscanf(word[5], "[%d]", &msb) != 1 || width != 1) {
          std::fprintf(stderr, "vcd_activity: unparsed range in %s", buffer);
          return 1;
        }
        lsb = msb;
      }
      uint64_t code = code_value(word[3], std::strlen(word[3]));
      auto found = code_index.find(code);
      int index;
      if (found == code_index.end()) {
        index = int(signals.size());
        code_index[code] = index;
        signals.push_back({width, {}});
      } else {
        index = found->second;
        if (signals[index].width != width) {
          std::fprintf(stderr, "vcd_activity: code %s with two widths\n", word[3]);
          return 1;
        }
      }
      // Aliases share a code, so each alias gets its own bits fed from the same changes.
      for (int position = 0; position < width; position++) {
        int number = msb >= lsb ? msb - position : msb + position;
        Bit bit;
        bit.path = (ranged || width > 1) ? path + "[" + std::to_string(number) + "]" : path;
        signals[index].bits.push_back(int(bits.size()));
        bits.push_back(bit);
      }
    } else if (!std::strcmp(word[0], "$enddefinitions")) {
      header_done = true;
    }
  }
  if (!header_done || unit_ps == 0) {
    std::fprintf(stderr, "vcd_activity: no definitions, or a timescale not in ps or ns\n");
    return 1;
  }
  if (bits.empty()) {
    std::fprintf(stderr, "vcd_activity: no signal below scope %s\n", scope.c_str());
    return 1;
  }
  for (size_t w = 0; w < windows.size(); w++) {
    toggles.emplace_back(bits.size(), 0);
    high_time.emplace_back(bits.size(), 0);
  }

  // Value changes; the values at the first time are the start state
  int64_t now = -1;
  int64_t first = -1;
  uint64_t changes = 0;
  while (std::fgets(buffer, sizeof buffer, vcd)) {
    size_t length = std::strlen(buffer);
    if (length == sizeof buffer - 1 && buffer[length - 1] != '\n') {
      std::fprintf(stderr, "vcd_activity: line longer than %zu characters\n", sizeof buffer);
      return 1;
    }
    while (length > 0 && (buffer[length - 1] == '\n' || buffer[length - 1] == '\r')) buffer[--length] = 0;
    if (length == 0) continue;
    char kind = buffer[0];
    if (kind == '#') {
      now = std::strtoll(buffer + 1, nullptr, 10) * unit_ps;
      if (first < 0) first = now;
      continue;
    }
    if (kind == '$' || kind == 'r' || kind == 'R') continue;
    if (now < 0) {
      std::fprintf(stderr, "vcd_activity: value change before the first time\n");
      return 1;
    }
    const char *value;
    size_t value_length;
    const char *code;
    if (kind == 'b' || kind == 'B') {
      const char *space = std::strchr(buffer, ' ');
      if (!space) {
        std::fprintf(stderr, "vcd_activity: unparsed line %s\n", buffer);
        return 1;
      }
      value = buffer + 1;
      value_length = size_t(space - value);
      code = space + 1;
    } else {
      value = buffer;
      value_length = 1;
      code = buffer + 1;
    }
    auto found = code_index.find(code_value(code, std::strlen(code)));
    if (found == code_index.end()) continue;
    Signal &signal = signals[found->second];
    int width = signal.width;
    bool initial = now == first;
    int aliases = int(signal.bits.size()) / width;
    for (int position = 0; position < width; position++) {
      int offset = width - int(value_length);
      char level = position < offset ? (value[0] == '1' ? '0' : value[0]) : value[position - offset];
      for (int alias = 0; alias < aliases; alias++)
        change(signal.bits[size_t(alias * width + position)], level, now, initial);
    }
    changes++;
  }
  std::fclose(vcd);

  int64_t last = now;
  for (const Window &window : windows) {
    if (first < 0 || first > window.from || last < window.to) {
      std::fprintf(stderr, "vcd_activity: VCD covers %lld to %lld ps, window %s is %lld to %lld ps\n",
                   (long long)first, (long long)last, window.name.c_str(), (long long)window.from,
                   (long long)window.to);
      return 1;
    }
  }
  for (size_t bit = 0; bit < bits.size(); bit++)
    if (bits[bit].value == '1') credit_high(int(bit), bits[bit].since, last);

  // One table per window: path, transitions per second, duty
  for (size_t w = 0; w < windows.size(); w++) {
    std::string name = out_dir + "/" + windows[w].name + ".tab";
    FILE *table = std::fopen(name.c_str(), "w");
    if (!table) {
      std::fprintf(stderr, "vcd_activity: cannot write %s\n", name.c_str());
      return 1;
    }
    double span = double(windows[w].to - windows[w].from);
    uint64_t total = 0;
    for (size_t bit = 0; bit < bits.size(); bit++) {
      total += toggles[w][bit];
      std::fprintf(table, "%s %.6g %.6g\n", bits[bit].path.c_str(), double(toggles[w][bit]) / (span * 1e-12),
                   double(high_time[w][bit]) / span);
    }
    std::fclose(table);
    std::printf("VCD window %s %lld %lld ps: %zu bits, %llu toggles\n", windows[w].name.c_str(),
                (long long)windows[w].from, (long long)windows[w].to, bits.size(), (unsigned long long)total);
  }
  std::printf("VCD %llu value changes from %lld to %lld ps\n", (unsigned long long)changes, (long long)first,
              (long long)last);
  return 0;
}
