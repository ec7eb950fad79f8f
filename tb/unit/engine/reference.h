// Step-level reference of one engine slice, written from the specification
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

namespace engine_ref {

constexpr int kLinks = 6;
constexpr int kBuses = kLinks / 2;
constexpr int kSteps = 32;
constexpr int kStore = 32;
constexpr int kBuffer = 11;

struct Tables {
  std::array<std::array<uint16_t, 128>, 2> window{};
  std::array<std::array<uint32_t, 128>, 2> invdr{};
  std::array<std::array<uint32_t, 4>, 2> cuts{};
};

// copies[link][slot-1]: 42-bit copy word, ports bit 0 inner and bit 1 outer
struct Arrival {
  uint64_t copy = 0;
  int ports = 0;
};

struct Event {
  std::array<std::array<Arrival, 15>, kLinks> arrival{};
  bool live = true;
  int bank = 0;
};

struct Pair {
  int step, calc, inner, outer;
};

struct Result {
  std::vector<uint64_t> inner, outer;
  int inner_accepted = 0, inner_truncated = 0, inner_drops = 0;
  int outer_accepted = 0, outer_truncated = 0, outer_drops = 0;
  int inner_first_drop = -1, outer_first_drop = -1;
  std::vector<Pair> pairs;
  int pairs_truncated = 0, outer_untested = 0;
  std::vector<uint64_t> seeds;  // 64-bit seed words, first 11 passing
  int seeds_passed = 0;
  int seeds_truncated = 0;
  bool trunc_copy = false, trunc_pair = false, trunc_seed = false;
};

inline int field(uint64_t word, int low, int width) {
  return static_cast<int>((word >> low) & ((1ull << width) - 1));
}

inline int sext(int value, int width) {
  int sign = 1 << (width - 1);
  value &= (1 << width) - 1;
  return (value ^ sign) - sign;
}

inline int64_t asr(int64_t value, int shift) {
  // arithmetic shift as floor division
  return value >= 0 ? value >> shift : -((-value + (1ll << shift) - 1) >> shift);
}

inline int64_t sat(int64_t value, int width) {
  int64_t high = (1ll << (width - 1)) - 1;
  int64_t low = -(1ll << (width - 1));
  return value > high ? high : value < low ? low : value;
}

struct SeedMath {
  int rinv, phi0, z0, tanl;
};

inline SeedMath calculate(const Tables& tables, int bank, uint64_t inner, uint64_t outer) {
  int phi1 = field(inner, 20, 12), r1 = field(inner, 13, 7), z1 = sext(field(inner, 4, 9), 9);
  int phi2 = field(outer, 20, 12), r2 = field(outer, 13, 7), z2 = sext(field(outer, 4, 9), 9);
  int64_t dphi = sext((phi2 - phi1) & 0xFFF, 12);
  int64_t inv = tables.invdr[bank][(r2 - r1) & 0x7F] & 0x3FFFF;
  int64_t p1 = dphi * inv;
  int64_t rinv = sat(asr(p1, 10), 12);
  int64_t p2 = r1 * rinv;
  int64_t phi0 = (phi1 - asr(p2, 6)) & 0xFFF;
  int64_t dz = z2 - z1;
  int64_t p3 = dz * inv;
  int64_t tanl = sat(asr(p3, 9), 12);
  int64_t p4 = r1 * tanl;
  int64_t z0 = sat(z1 - asr(p4, 7), 10);
  return {static_cast<int>(rinv), static_cast<int>(phi0), static_cast<int>(z0),
          static_cast<int>(tanl)};
}

inline bool passes(const Tables& tables, int bank, const SeedMath& m) {
  int rinv_max = tables.cuts[bank][0] & 0xFFF;
  int z0_max = tables.cuts[bank][1] & 0x3FF;
  int tanl_min = sext(tables.cuts[bank][2] & 0xFFF, 12);
  int tanl_max = sext(tables.cuts[bank][3] & 0xFFF, 12);
  return std::abs(m.rinv) <= rinv_max && std::abs(m.z0) <= z0_max && m.tanl >= tanl_min &&
         m.tanl <= tanl_max;
}

inline uint64_t seed_word(int engine, uint64_t inner, uint64_t outer, const SeedMath& m) {
  uint64_t w = 0;
  w |= static_cast<uint64_t>(engine & 0xF) << 60;
  w |= static_cast<uint64_t>(field(inner, 36, 3)) << 57;
  w |= static_cast<uint64_t>(field(inner, 32, 4)) << 53;
  w |= static_cast<uint64_t>(field(outer, 36, 3)) << 50;
  w |= static_cast<uint64_t>(field(outer, 32, 4)) << 46;
  w |= static_cast<uint64_t>(m.rinv & 0xFFF) << 34;
  w |= static_cast<uint64_t>(m.phi0 & 0xFFF) << 22;
  w |= static_cast<uint64_t>(m.z0 & 0x3FF) << 12;
  w |= static_cast<uint64_t>(m.tanl & 0xFFF);
  return w;
}

// Links 2q and 2q+1 share bus and queue q and take turns on them, so slot s
// of link l arrives in step 2s-2+(l mod 2). swap_parity gives the reference
// the wrong step for every copy, to see the bench fail on a wrong schedule.
inline bool swap_parity = false;

inline int arrival_slot(int link, int step) {
  int twice = step - ((link & 1) ^ swap_parity);
  if (twice < 0 || twice % 2) return 0;
  int slot = twice / 2 + 1;
  return slot <= 15 ? slot : 0;
}

// crossbar port: arbitrate, then push, 32 steps
inline void port(const Event& ev, int bit, int depth, std::vector<uint64_t>& store, int& accepted,
                 int& truncated, int& drops, int& first_drop) {
  std::array<std::deque<uint64_t>, kBuses> queue;
  int rr = 0;
  accepted = truncated = drops = 0;
  first_drop = -1;
  for (int step = 0; step < kSteps; step++) {
    for (int offset = 0; offset < kBuses; offset++) {
      int q = (rr + offset) % kBuses;
      if (!queue[q].empty()) {
        if (static_cast<int>(store.size()) < kStore) {
          store.push_back(queue[q].front());
          accepted++;
        }
        queue[q].pop_front();
        rr = (q + 1) % kBuses;
        break;
      }
    }
    if (!ev.live) continue;
    for (int link = 0; link < kLinks; link++) {
      int slot = arrival_slot(link, step);
      if (!slot) continue;
      const Arrival& a = ev.arrival[link][slot - 1];
      if (!(a.ports >> bit & 1)) continue;
      auto& q = queue[link / 2];
      if (static_cast<int>(q.size()) == depth) {
        truncated++;
        drops++;
        if (first_drop < 0) first_drop = step;
      } else {
        q.push_back(a.copy);
      }
    }
  }
  for (auto& q : queue) truncated += static_cast<int>(q.size());
}

inline bool compatible(const Tables& tables, int bank, uint64_t inner, uint64_t outer) {
  int window = tables.window[bank][(field(inner, 39, 3) << 4) | field(inner, 0, 4)];
  int mask = window & 0xFF;
  int low = sext(window >> 8, 4), high = sext(window >> 12, 4);
  int bend = sext(field(outer, 0, 4), 4);
  return (mask >> field(outer, 39, 3) & 1) && low <= bend && bend <= high;
}

inline Result run_event(const Tables& tables, const Event& ev, int engine, int depth) {
  Result r;
  port(ev, 0, depth, r.inner, r.inner_accepted, r.inner_truncated, r.inner_drops,
       r.inner_first_drop);
  port(ev, 1, depth, r.outer, r.outer_accepted, r.outer_truncated, r.outer_drops,
       r.outer_first_drop);
  r.trunc_copy = r.inner_truncated || r.outer_truncated;

  // pair finder
  int n_outer = static_cast<int>(r.outer.size());
  int next = 0, cur = -1;
  uint32_t hits = 0;
  for (int step = 0; step < kSteps; step++) {
    for (int calc = 0; calc < 2; calc++) {
      if (!hits) break;
      int i = __builtin_ctz(hits);
      hits &= hits - 1;
      r.pairs.push_back({step, calc, i, cur});
    }
    if (!hits && next < n_outer) {
      for (size_t i = 0; i < r.inner.size(); i++)
        if (compatible(tables, ev.bank, r.inner[i], r.outer[next])) hits |= 1u << i;
      cur = next++;
    }
  }
  r.pairs_truncated = __builtin_popcount(hits);
  r.outer_untested = n_outer - next;
  r.trunc_pair = r.pairs_truncated || r.outer_untested;

  // calculators and seed buffer
  for (const Pair& p : r.pairs) {
    SeedMath m = calculate(tables, ev.bank, r.inner[p.inner], r.outer[p.outer]);
    if (!passes(tables, ev.bank, m)) continue;
    r.seeds_passed++;
    if (static_cast<int>(r.seeds.size()) < kBuffer)
      r.seeds.push_back(seed_word(engine, r.inner[p.inner], r.outer[p.outer], m));
    else
      r.seeds_truncated++;
  }
  r.trunc_seed = r.seeds_truncated > 0;
  return r;
}

}  // namespace engine_ref
