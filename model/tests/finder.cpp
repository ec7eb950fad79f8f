// Pair finder of engine 0: loading, draining and the window close
#include "checks.h"

using check::Report;

namespace {

// L1 stubs go to port 0 (inner), L2 stubs to port 1 (outer). The inverse dr
// table is zero, so every seed has rinv 0, phi0 = phi1, z0 = z1 and tanl 0.
uint64_t inner_stub(int slot, int bend = 0, int phi = -1) {
  return check::stub(0, phi < 0 ? 0x100 + 16 * slot : phi, 25, 3 * slot - 20, bend);
}

uint64_t outer_stub(int link, int slot, int bend = 0, int phi = -1) {
  return check::stub(1, phi < 0 ? 0x800 + 32 * link + slot : phi, 38, 40 - slot, bend);
}

check::Event finder_event() {
  check::Event event;
  check::route_layer(event.tables, 0, 1u << 0);
  check::route_layer(event.tables, 1, 1u << 1);
  event.number = 0x2E4;
  return event;
}

struct Copy {
  int link;
  int slot;
  uint64_t stub;
};

uint64_t seed_of(const Copy& inner, const Copy& outer) {
  return check::seed(0, inner.link, inner.slot, outer.link, outer.slot, 0, check::stub_phi(inner.stub),
                     check::stub_z(inner.stub), 0);
}

void engine_counts(Report& report, const std::string& name, const l1tt::EventResult& result,
                   int pairs, int truncated, int untested, int seeds, int seeds_truncated) {
  report.equal(name + " pairs", result.counts.pairs[0], pairs);
  report.equal(name + " pairs truncated", result.counts.pairs_truncated[0], truncated);
  report.equal(name + " outer untested", result.counts.outer_untested[0], untested);
  report.equal(name + " seeds", result.counts.seeds[0], seeds);
  report.equal(name + " seeds truncated", result.counts.seeds_truncated[0], seeds_truncated);
}

void frame_seeds(Report& report, const std::string& name, const l1tt::EventResult& result,
                 const std::vector<uint64_t>& seeds, int flags) {
  const int count = static_cast<int>(seeds.size());
  check::frame_equal(report, name + " frame 0", result.frame[0],
                     check::output_frame(check::output_header(0, 0x2E4, count, 0, flags, 0), seeds));
  check::frame_equal(report, name + " frame 1", result.frame[1],
                     check::output_frame(check::output_header(0, 0x2E4, 0, 0, 0, 0), {}));
}

// n_inner inner copies on link 2, outer copies on links 0 and 1 (count_each each),
// every pair compatible
struct Uniform {
  check::Event event = finder_event();
  std::vector<Copy> inner;
  std::vector<Copy> outer;  // store order
};

Uniform uniform(int n_inner, int outer_links, int count_each, int inner_link) {
  Uniform u;
  for (int s = 1; s <= n_inner; ++s) {
    u.event.stubs[inner_link].push_back(inner_stub(s));
    u.inner.push_back({inner_link, s, inner_stub(s)});
  }
  for (int link = 0; link < outer_links; ++link)
    for (int s = 1; s <= count_each; ++s) u.event.stubs[link].push_back(outer_stub(link, s));
  u.event.tables.window[0][0] = check::kWindowAll;  // region 0, bend 0
  return u;
}

void three_hits(Report& report) {
  // 20 outer copies, each compatible with the same 3 inner copies.
  //  step  drained            H after   loads
  //   0    -                  {0,1,2}   o0          (first step only loads)
  //   1    (0,o0) (1,o0)      {2}       -
  //   2    (2,o0)             {0,1,2}   o1
  //   2j   o_j is loaded in step 2j, so o15 in step 30
  //  31    (0,o15) (1,o15)    {2}       -
  // Sent 15*3 + 2 = 47, truncated 1 (inner 2 of o15), untested 20 - 16 = 4.
  // The buffer keeps the first 11 of the 47 seeds. Links 0 and 1 share queue 0,
  // which gets one copy in each of steps 0 to 19 and hands it on in the next
  // step, so the outer store order is l0 s1, l1 s1, l0 s2, l1 s2, ...
  Uniform u = uniform(3, 2, 10, 2);
  const auto result = u.event.run();
  const Copy o[4] = {{0, 1, outer_stub(0, 1)}, {1, 1, outer_stub(1, 1)},
                     {0, 2, outer_stub(0, 2)}, {1, 2, outer_stub(1, 2)}};
  std::vector<uint64_t> seeds;
  for (int k = 0; k < 11; ++k) seeds.push_back(seed_of(u.inner[k % 3], o[k / 3]));
  report.equal("three hits: outer accepted", result.counts.port_accepted[1], 20);
  report.equal("three hits: inner accepted", result.counts.port_accepted[0], 3);
  engine_counts(report, "three hits:", result, 47, 1, 4, 11, 36);
  frame_seeds(report, "three hits:", result, seeds, check::kPair | check::kSeed);
  report.equal("three hits: merger 0 sent", result.counts.merger_sent[0], 11);
  report.equal("three hits: merger 0 truncated", result.counts.merger_truncated[0], 0);
}

void four_hits(Report& report) {
  // 20 outer copies with 4 hits each: o_j loads in step 2j, o15 in step 30, and
  // step 31 drains two of its four. Sent 15*4 + 2 = 62, truncated 2, untested 4.
  Uniform u = uniform(4, 2, 10, 2);
  const auto result = u.event.run();
  const Copy o[3] = {{0, 1, outer_stub(0, 1)}, {1, 1, outer_stub(1, 1)}, {0, 2, outer_stub(0, 2)}};
  std::vector<uint64_t> seeds;
  for (int k = 0; k < 11; ++k) seeds.push_back(seed_of(u.inner[k % 4], o[k / 4]));
  engine_counts(report, "four hits:", result, 62, 2, 4, 11, 51);
  frame_seeds(report, "four hits:", result, seeds, check::kPair | check::kSeed);
}

// Outer store of links 0 to 2 full (the crossbar test of three full links).
// Links 0 and 1 share queue 0 and link 2 has queue 1, so the port takes queue 0
// in odd steps and queue 1 in even steps:
//   index n even   l0 s1, l1 s1, l0 s2, l1 s2, ... (n/2-th copy of queue 0)
//   index n odd    l2 s((n+1)/2)
// 31 are stored and 14 truncated.
Copy three_links_outer(int n) {
  const int link = n % 2 ? 2 : (n / 2) % 2;
  const int slot = n % 2 ? (n + 1) / 2 : n / 4 + 1;
  return {link, slot, outer_stub(link, slot)};
}

void two_hits(Report& report) {
  // 31 outer copies (links 0 to 2 full) with 2 hits each: every step from 1 to
  // 31 drains two and loads the next. Sent 62, nothing left.
  Uniform u = uniform(2, 3, 15, 3);
  const auto result = u.event.run();
  std::vector<uint64_t> seeds;
  for (int k = 0; k < 11; ++k) seeds.push_back(seed_of(u.inner[k % 2], three_links_outer(k / 2)));
  report.equal("two hits: outer accepted", result.counts.port_accepted[1], 31);
  engine_counts(report, "two hits:", result, 62, 0, 0, 11, 51);
  frame_seeds(report, "two hits:", result, seeds, check::kCopy | check::kSeed);
}

void one_hit(Report& report) {
  // 31 outer copies with one hit each: o_k loads in step k, drains in step k+1.
  Uniform u = uniform(1, 3, 15, 3);
  const auto result = u.event.run();
  std::vector<uint64_t> seeds;
  for (int k = 0; k < 11; ++k) seeds.push_back(seed_of(u.inner[0], three_links_outer(k)));
  engine_counts(report, "one hit:", result, 31, 0, 0, 11, 20);
  frame_seeds(report, "one hit:", result, seeds, check::kCopy | check::kSeed);
}

void no_hits(Report& report) {
  // No inner copies: each of the 31 outer copies takes one step (steps 0 to 30),
  // so none is left untested.
  Uniform u = uniform(0, 3, 15, 3);
  const auto result = u.event.run();
  engine_counts(report, "no inner copies:", result, 0, 0, 0, 0, 0);
  frame_seeds(report, "no inner copies:", result, {}, check::kCopy);
}

void mixed_hits(Report& report) {
  // Inner i0..i3 on link 4 (bends 0 to 3, region 0), outer o0..o5 on link 5 with
  // regions 3, 0, 1, 4, 2, 5. The window of inner bend b gives the outer regions
  // it accepts:
  //   i0 0x1A (1,3,4)  i1 0x14 (2,4)  i2 0x38 (3,4,5)  i3 0x1C (2,3,4)
  // so H per outer copy is
  //   o0 {0,2,3}  o1 {}  o2 {0}  o3 {0,1,2,3}  o4 {1,3}  o5 {2}
  //  step  drained               loads
  //   0    -                     o0
  //   1    (0,o0) (2,o0)         -        lowest bits first
  //   2    (3,o0)                o1
  //   3    -                     o2
  //   4    (0,o2)                o3
  //   5    (0,o3) (1,o3)         -
  //   6    (2,o3) (3,o3)         o4
  //   7    (1,o4) (3,o4)         o5
  //   8    (2,o5)                -
  // 11 pairs, 11 seeds, nothing truncated.
  check::Event event = finder_event();
  const int regions[6] = {3, 0, 1, 4, 2, 5};
  const uint16_t masks[4] = {0x1A, 0x14, 0x38, 0x1C};
  std::vector<Copy> inner, outer;
  for (int b = 0; b < 4; ++b) {
    const uint64_t word = inner_stub(b + 1, b);
    event.stubs[4].push_back(word);
    inner.push_back({4, b + 1, word});
    event.tables.window[0][b] = static_cast<uint16_t>(0x7800 | masks[b]);
  }
  for (int k = 0; k < 6; ++k) {
    const uint64_t word = outer_stub(5, k + 1, 0, (k + 1) << 6);  // phi[11:6] = slot
    event.stubs[5].push_back(word);
    outer.push_back({5, k + 1, word});
    event.tables.region[64 + k + 1] = static_cast<uint8_t>(regions[k]);
  }
  const auto result = event.run();
  const int order[11][2] = {{0, 0}, {2, 0}, {3, 0}, {0, 2}, {0, 3}, {1, 3},
                            {2, 3}, {3, 3}, {1, 4}, {3, 4}, {2, 5}};
  std::vector<uint64_t> seeds;
  for (const auto& pair : order) seeds.push_back(seed_of(inner[pair[0]], outer[pair[1]]));
  engine_counts(report, "mixed hits:", result, 11, 0, 0, 11, 0);
  frame_seeds(report, "mixed hits:", result, seeds, 0);
}

void signed_bend(Report& report) {
  // Inner copy: region 2 (phi[11:6] = 10), bend 5, window entry {2, 5} = 37 with
  // outer region mask 0x40 (region 6), low -3, high 2. Every other window entry
  // accepts everything, so a wrong index shows up as extra pairs.
  // Outer copies on link 3 (region 6 unless noted):
  //   slot  1   2   3   4   5   6   7   8
  //   bend -4  -3   0   2   3   7  -8   0 (region 5)
  //   pass  -   y   y   y   -   -   -   -
  check::Event event = finder_event();
  event.tables.window[0].fill(check::kWindowAll);
  event.tables.window[0][2 * 16 + 5] = 0x2D40;
  event.tables.region[0 * 64 + 10] = 2;
  event.tables.region[64 + 12] = 6;
  event.tables.region[64 + 13] = 5;
  const uint64_t inner = check::stub(0, 10 << 6, 25, 17, 5);
  event.stubs[2].push_back(inner);
  const int bends[8] = {-4, -3, 0, 2, 3, 7, -8, 0};
  for (int s = 1; s <= 8; ++s)
    event.stubs[3].push_back(outer_stub(3, s, bends[s - 1], s < 8 ? (12 << 6) + s : (13 << 6)));
  const auto result = event.run();
  std::vector<uint64_t> seeds;
  for (int s : {2, 3, 4})
    seeds.push_back(seed_of({2, 1, inner}, {3, s, event.stubs[3][s - 1]}));
  engine_counts(report, "signed bend:", result, 3, 0, 0, 3, 0);
  frame_seeds(report, "signed bend:", result, seeds, 0);
}

}  // namespace

int main() {
  Report report;
  report.group("three hits per outer copy", [&] { three_hits(report); });
  report.group("four hits per outer copy", [&] { four_hits(report); });
  report.group("two hits per outer copy", [&] { two_hits(report); });
  report.group("one hit per outer copy", [&] { one_hit(report); });
  report.group("no inner copies", [&] { no_hits(report); });
  report.group("mixed hits", [&] { mixed_hits(report); });
  report.group("signed bend window", [&] { signed_bend(report); });
  return report.finish();
}
