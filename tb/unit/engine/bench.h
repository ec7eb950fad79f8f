// Clocked bench around engine_slice: drives events, collects seeds, pairs and counters
#pragma once

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vengine_slice.h"
#include "Vengine_slice___024root.h"
#include "reference.h"
#include "verilated.h"

using engine_ref::Arrival;
using engine_ref::Event;
using engine_ref::Result;
using engine_ref::Tables;

inline constexpr int kEngine = ENGINE_NUMBER;
inline constexpr int kBuses = engine_ref::kBuses;
inline constexpr int kDepth = 8;
inline constexpr int kLatency = 80;
// every copy of the slice reset (SLICE_RESETS in l1tt_pkg) set at once
inline constexpr uint16_t kResets = (1u << 9) - 1;

inline int failures = 0;
inline int checks = 0;
inline bool mutate = false;
inline bool misdrive = false;

inline void expect(bool ok, const char* what, long got, long want, int event) {
  checks++;
  if (ok) return;
  failures++;
  if (failures <= 40)
    std::printf("FAIL event %d: %s: got %ld (0x%lx), expected %ld (0x%lx)\n", event, what, got,
                got, want, want);
}

inline std::vector<uint32_t> read_hex(const std::string& path) {
  std::ifstream f(path);
  if (!f) {
    std::printf("FAIL: cannot open %s\n", path.c_str());
    std::exit(2);
  }
  std::vector<uint32_t> words;
  std::string line;
  while (std::getline(f, line))
    if (!line.empty() && line.rfind("//", 0) != 0) words.push_back(static_cast<uint32_t>(std::stoul(line, nullptr, 16)));
  return words;
}

inline Tables load_tables(const std::string& dir) {
  char name[64];
  Tables t;
  std::snprintf(name, sizeof name, "/window_e%02d.hex", kEngine);
  auto window = read_hex(dir + name);
  std::snprintf(name, sizeof name, "/invdr_e%02d.hex", kEngine);
  auto invdr = read_hex(dir + name);
  std::snprintf(name, sizeof name, "/cuts_e%02d.hex", kEngine);
  auto cuts = read_hex(dir + name);
  if (window.size() != 128 || invdr.size() != 128 || cuts.size() != 4) {
    std::printf("FAIL: table files in %s have the wrong length\n", dir.c_str());
    std::exit(2);
  }
  for (int b = 0; b < 2; b++) {
    for (int i = 0; i < 128; i++) {
      t.window[b][i] = static_cast<uint16_t>(window[i]);
      t.invdr[b][i] = invdr[i] & 0x3FFFF;
    }
    for (int i = 0; i < 4; i++) t.cuts[b][i] = cuts[i];
  }
  return t;
}

inline uint64_t make_copy(int region, int link, int slot, int phi, int r, int z, int bend) {
  return (static_cast<uint64_t>(region & 7) << 39) | (static_cast<uint64_t>(link & 7) << 36) |
         (static_cast<uint64_t>(slot & 15) << 32) | (static_cast<uint64_t>(phi & 0xFFF) << 20) |
         (static_cast<uint64_t>(r & 0x7F) << 13) | (static_cast<uint64_t>(z & 0x1FF) << 4) |
         static_cast<uint64_t>(bend & 0xF);
}

// counters collected from the inc_* outputs, attributed to events by cycle
struct Counts {
  long inner_accepted = 0, inner_truncated = 0, outer_accepted = 0, outer_truncated = 0;
  long inner_drops = 0, outer_drops = 0;
  long pairs = 0, pairs_truncated = 0, outer_untested = 0, seeds = 0, seeds_truncated = 0;
  int inner_first_drop = -1, outer_first_drop = -1;  // step of the first queue-full drop
};

struct Observed {
  bool ready = false;
  int count = 0, trunc = 0;
  std::vector<uint64_t> seeds;
  std::vector<engine_ref::Pair> pairs;  // outer index resolved later
  std::vector<uint64_t> pair_outer;
  Counts counts;
};

struct TableWrite {
  int table, index, bank;
  uint32_t data;
  bool sel;
};

class Bench {
 public:
  explicit Bench(VerilatedContext* context) : top(new Vengine_slice(context)) {
    top->clk = 0;
    top->rst = kResets;
    top->eval();
    for (int i = 0; i < 4; i++) tick();
    top->rst = 0;
  }

  void tick() {
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
    cycle++;
  }

  // Runs the events back to back, one window every 32 cycles, and returns
  // what the slice produced for each. Table writes are spread over the run.
  // Extra window starts, in cycles from the first window, break the 32-cycle
  // period on purpose.
  std::vector<Observed> run(const std::vector<Event>& events, std::vector<TableWrite> writes = {},
                            int reset_event = -1, int reset_offset = 0,
                            std::vector<long> extra_starts = {}) {
    std::vector<Observed> seen(events.size());
    const long start = cycle + 1;
    const long end = start + 32 * static_cast<long>(events.size()) + kLatency + 16;
    size_t write_next = 0;
    int reading = -1;
    int read_slot = 0;
    long reset_until = -1;
    bool reset_before = false;
    for (long c = start; c < end; c++) {
      long rel = c - start;
      int ev = static_cast<int>(rel / 32);
      int phase = static_cast<int>(rel % 32);
      bool have = ev < static_cast<int>(events.size());

      // reset in the middle of an event, 16 cycles
      if (reset_event >= 0 && ev == reset_event && phase == reset_offset) reset_until = c + 16;
      top->rst = c < reset_until ? kResets : 0;
      // the broadcast's own reset clears the buses from the reset's second cycle
      bool bus_clear = top->rst && reset_before;
      reset_before = top->rst;

      // Broadcast: bus q carries link 2q in even steps and link 2q+1 in odd
      // steps, slot s in step 2s-2 or 2s-1. +misdrive swaps the two links.
      bool extra = false;
      for (long at : extra_starts) extra = extra || at == rel;
      top->win_start = (have && phase == 0) || extra;
      top->win_bank = have ? events[ev].bank : 0;
      top->win_live = have ? events[ev].live : 0;
      top->bc_valid = 0;
      top->bc_port = 0;
      for (int bus = 0; bus < kBuses; bus++) {
        uint64_t copy = 0;
        int ports = 0;
        bool valid = false;
        int link = 2 * bus + ((phase & 1) ^ misdrive);
        int slot = phase / 2 + 1;
        if (have && slot <= 15 && !bus_clear) {
          const Arrival& a = events[ev].arrival[link][slot - 1];
          valid = a.ports != 0 || a.copy != 0;
          copy = a.copy;
          ports = a.ports;
        }
        top->bc_valid |= valid << bus;
        top->bc_port |= ports << (2 * bus);
        set_copy(bus, copy);
      }
      check_parity(phase, have ? ev : -1);

      // table writes, one every few cycles
      top->tw_valid = 0;
      if (write_next < writes.size() && c % 3 == 0) {
        const TableWrite& w = writes[write_next++];
        top->tw_valid = 1;
        top->tw_sel = w.sel;
        top->tw_table = w.table;
        top->tw_index = w.index;
        top->tw_data = w.data;
        top->tw_bank = w.bank;
      }

      // outputs of this cycle
      auto* root = top->rootp;
      long w0 = start;
      auto owner = [&](int offset) -> Counts* {
        long r = c - w0 - offset;
        if (r < 0) return nullptr;
        size_t e = static_cast<size_t>(r / 32);
        return e < seen.size() ? &seen[e].counts : nullptr;
      };
      if (Counts* k = owner(3)) {
        k->inner_accepted += top->inc_inner_accepted;
        k->inner_truncated += top->inc_inner_truncated;
        k->outer_accepted += top->inc_outer_accepted;
        k->outer_truncated += top->inc_outer_truncated;
        int step = static_cast<int>((c - w0 - 3) % 32);
        if (step != 31) {
          k->inner_drops += top->inc_inner_truncated;
          k->outer_drops += top->inc_outer_truncated;
          if (top->inc_inner_truncated && k->inner_first_drop < 0) k->inner_first_drop = step;
          if (top->inc_outer_truncated && k->outer_first_drop < 0) k->outer_first_drop = step;
        }
      }
      if (Counts* k = owner(41)) k->pairs += top->inc_pairs;
      if (Counts* k = owner(42)) {
        k->pairs_truncated += top->inc_pairs_truncated;
        k->outer_untested += top->inc_outer_untested;
      }
      if (Counts* k = owner(49)) {
        k->seeds += top->inc_seeds;
        k->seeds_truncated += top->inc_seeds_truncated;
      }
      {
        long r = c - w0 - 41;
        if (r >= 0 && static_cast<size_t>(r / 32) < seen.size()) {
          Observed& o = seen[r / 32];
          int step = static_cast<int>(r % 32);
          for (int k = 0; k < 2; k++) {
            if (root->engine_slice__DOT__pair_valid[k]) {
              o.pairs.push_back({step, k, root->engine_slice__DOT__pair_inner[k], -1});
              o.pair_outer.push_back(root->engine_slice__DOT__pair_outer);
            }
          }
        }
      }
      if (reading >= 0 && read_slot >= 1 && read_slot <= 11)
        seen[reading].seeds.push_back(top->seed_data);
      if (top->seeds_ready) {
        long r = c - w0 - kLatency;
        if (r < 0 || r % 32 != 0 || static_cast<size_t>(r / 32) >= seen.size()) {
          expect(false, "seeds_ready at an unexpected cycle", r, 0, -1);
        } else {
          reading = static_cast<int>(r / 32);
          read_slot = 0;
          seen[reading].ready = true;
          seen[reading].count = top->seed_count;
          seen[reading].trunc = top->trunc;
        }
      }
      if (reading >= 0 && read_slot < 11) {
        top->seed_index = read_slot;
      } else {
        top->seed_index = static_cast<int>(c % 16);
      }
      if (reading >= 0) read_slot++;
      tick();
    }
    return seen;
  }

  std::unique_ptr<Vengine_slice> top;
  long cycle = 0;

  long parity_checks = 0, parity_errors = 0;

 private:
  // bc_copy is 126 bits, 42 per bus
  void set_copy(int bus, uint64_t copy) {
    for (int b = 0; b < 42; b++) {
      int bit = bus * 42 + b;
      uint32_t& word = top->bc_copy[bit / 32];
      uint32_t mask = 1u << (bit % 32);
      word = (copy >> b & 1) ? (word | mask) : (word & ~mask);
    }
  }

  uint64_t get_copy(int bus) const {
    uint64_t copy = 0;
    for (int b = 0; b < 42; b++) {
      int bit = bus * 42 + b;
      copy |= static_cast<uint64_t>(top->bc_copy[bit / 32] >> (bit % 32) & 1) << b;
    }
    return copy;
  }

  // Reads back what the bus inputs hold: a valid copy on bus q must name link
  // 2q in an even step of the window and link 2q+1 in an odd one.
  void check_parity(int phase, int event) {
    for (int bus = 0; bus < kBuses; bus++) {
      if (!(top->bc_valid >> bus & 1)) continue;
      int link = engine_ref::field(get_copy(bus), 36, 3);
      int want = 2 * bus + (phase & 1);
      checks++;
      parity_checks++;
      if (link == want) continue;
      parity_errors++;
      failures++;
      if (failures <= 40)
        std::printf("FAIL event %d: bus %d in step %d carries link %d, expected link %d\n", event,
                    bus, phase, link, want);
    }
  }
};

