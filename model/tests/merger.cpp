// Seed buffers, mergers, truncation flags and the bank bit
#include <algorithm>
#include <map>

#include "checks.h"

using check::Report;

namespace {

struct Copy {
  int link;
  int slot;
  uint64_t stub;
};

// Engine e gets its L1 stubs at inner port 2e and its L2 stubs at outer port 2e+1
// through tagger bin e (z[8:5] = e). Every pair is compatible and the inverse dr
// tables are zero, so each inner copy gives one seed with the one outer copy.
struct Layout {
  check::Event event;
  std::map<int, std::vector<Copy>> inner;
  std::map<int, Copy> outer;

  explicit Layout(int engines = 12) {
    event.tables = check::blank_tables(engines);
    event.config.engines = engines;
    for (int e = 0; e < engines; ++e) {
      event.tables.layer_pair[0 * 16 + e] = 1u << (2 * e);
      event.tables.layer_pair[1 * 16 + e] = 1u << (2 * e + 1);
      event.tables.window[e].fill(check::kWindowAll);
    }
  }

  void add_inner(int engine, int link, int count) {
    for (int n = 0; n < count; ++n) {
      const int slot = static_cast<int>(event.stubs[link].size()) + 1;
      const uint64_t word = check::stub(0, (engine << 6) | slot, 25, check::z_in_bin(engine, slot), 0);
      event.stubs[link].push_back(word);
      inner[engine].push_back({link, slot, word});
    }
  }

  void add_outer(int engine, int link) {
    const int slot = static_cast<int>(event.stubs[link].size()) + 1;
    const uint64_t word = check::stub(1, 0x800 | (engine << 4) | slot, 38, check::z_in_bin(engine, 20), 0);
    event.stubs[link].push_back(word);
    outer[engine] = {link, slot, word};
  }

  // seed of inner copy n of engine e
  uint64_t seed(int engine, int n) const {
    const Copy& i = inner.at(engine)[n];
    const Copy& o = outer.at(engine);
    return check::seed(engine, i.link, i.slot, o.link, o.slot, 0, check::stub_phi(i.stub),
                       check::stub_z(i.stub), 0);
  }
};

using Pick = std::pair<int, int>;  // (engine, seed index in its buffer)

std::vector<uint64_t> seeds_of(const Layout& layout, const std::vector<Pick>& picks) {
  std::vector<uint64_t> seeds;
  for (auto [engine, n] : picks) seeds.push_back(layout.seed(engine, n));
  return seeds;
}

// Merger 0 case: engine 0 has 4 seeds (a), engine 2 has 2 (c), engine 3 has 6 (d),
// engine 5 has 1 (f), 13 in all.
Layout merger0_layout(int engines) {
  Layout layout(engines);
  layout.add_inner(0, 0, 4);
  layout.add_inner(2, 0, 2);
  layout.add_inner(5, 0, 1);
  layout.add_inner(3, 1, 6);
  for (int e : {0, 2, 3, 5}) layout.add_outer(e, 2);
  return layout;
}

void merger0_event(Report& report, int number, const std::vector<Pick>& picks, int engines = 12) {
  Layout layout = merger0_layout(engines);
  layout.event.number = number;
  const auto result = layout.event.run();
  const std::string name =
      "merger 0 event " + std::to_string(number) + (engines == 12 ? "" : ", " + std::to_string(engines) + " engines");
  check::frame_equal(report, name + " frame 0", result.frame[0],
                     check::output_frame(check::output_header(0, number, 11, 0, check::kMerge, 0),
                                         seeds_of(layout, picks)));
  check::frame_equal(report, name + " frame 1", result.frame[1],
                     check::output_frame(check::output_header(0, number, 0, 0, 0, 0), {}));
  report.equal(name + " merger 0 sent", result.counts.merger_sent[0], 11);
  report.equal(name + " merger 0 truncated", result.counts.merger_truncated[0], 2);
  report.equal(name + " merger 1 sent", result.counts.merger_sent[1], 0);
  const int seeds[6] = {4, 0, 2, 6, 0, 1};
  for (int e = 0; e < 6; ++e) {
    report.equal(name + " engine " + std::to_string(e) + " seeds", result.counts.seeds[e], seeds[e]);
    report.equal(name + " engine " + std::to_string(e) + " seeds truncated",
                 result.counts.seeds_truncated[e], 0);
  }
  report.equal(name + " engine 3 buffer size", static_cast<int64_t>(result.seed_buffer[3].size()), 6);
  for (int n = 0; n < 6 && n < static_cast<int>(result.seed_buffer[3].size()); ++n)
    report.equal_hex(name + " engine 3 buffer " + std::to_string(n), result.seed_buffer[3][n],
                     layout.seed(3, n));
}

void merger_round_robin(Report& report) {
  // Event 8 starts at engine 8 mod 6 = 2.
  //  step  pointer  engines looked at   taken  pointer after
  //   1    2        2                   c0     3
  //   2    3        3                   d0     4
  //   3    4        4 5                 f0     0
  //   4    0        0                   a0     1
  //   5    1        1 2                 c1     3
  //   6    3        3                   d1     4
  //   7    4        4 5 0               a1     1
  //   8    1        1 2 3               d2     4
  //   9    4        4 5 0               a2     1
  //  10    1        1 2 3               d3     4
  //  11    4        4 5 0               a3     1
  // d4 and d5 stay behind: 2 truncated.
  merger0_event(report, 8, {{2, 0}, {3, 0}, {5, 0}, {0, 0}, {2, 1}, {3, 1}, {0, 1}, {3, 2}, {0, 2}, {3, 3}, {0, 3}});

  // Event 9 starts at engine 3: d0 f0 a0 c0 d1 a1 c1 d2 a2 d3 a3
  merger0_event(report, 9, {{3, 0}, {5, 0}, {0, 0}, {2, 0}, {3, 1}, {0, 1}, {2, 1}, {3, 2}, {0, 2}, {3, 3}, {0, 3}});

  // Event 6 starts at engine 0: a0 c0 d0 f0 a1 c1 d1 a2 d2 a3 d3
  merger0_event(report, 6, {{0, 0}, {2, 0}, {3, 0}, {5, 0}, {0, 1}, {2, 1}, {3, 1}, {0, 2}, {3, 2}, {0, 3}, {3, 3}});

  // Event 4095 = 6*682 + 3 starts at engine 3, as event 9
  merger0_event(report, 4095, {{3, 0}, {5, 0}, {0, 0}, {2, 0}, {3, 1}, {0, 1}, {2, 1}, {3, 2}, {0, 2}, {3, 3}, {0, 3}});

  // Merger 0 keeps six engines and E mod 6 in the thirteen-engine build
  merger0_event(report, 8, {{2, 0}, {3, 0}, {5, 0}, {0, 0}, {2, 1}, {3, 1}, {0, 1}, {3, 2}, {0, 2}, {3, 3}, {0, 3}}, 13);
}

void merger1(Report& report) {
  // Twelve engines, event 10: merger 1 starts at engine 6 + 10 mod 6 = 10.
  // Engine 6 has g0 g1, engine 9 j0, engine 11 k0 k1 k2.
  //   10 -, 11 k0 | 6 g0 | 7 8 9 j0 | 10 11 k1 | 6 g1 | 7 8 9 10 11 k2
  {
    Layout layout;
    layout.add_inner(6, 0, 2);
    layout.add_inner(9, 1, 1);
    layout.add_inner(11, 2, 3);
    for (int e : {6, 9, 11}) layout.add_outer(e, 3);
    layout.event.number = 10;
    const auto result = layout.event.run();
    check::frame_equal(report, "merger 1, 12 engines, event 10", result.frame[1],
                       check::output_frame(check::output_header(0, 10, 6, 0, 0, 0),
                                           seeds_of(layout, {{11, 0}, {6, 0}, {9, 0}, {11, 1}, {6, 1}, {11, 2}})));
    report.equal("merger 1, 12 engines: sent", result.counts.merger_sent[1], 6);
    report.equal("merger 1, 12 engines: truncated", result.counts.merger_truncated[1], 0);
  }

  // Thirteen engines, event 10: merger 1 has G = 7 and starts at engine 6 + 10 mod 7 = 9.
  // Engine 6 has g0 g1, engine 9 j0, engine 12 m0 m1 m2.
  //   9 j0 | 10 11 12 m0 | 6 g0 | 7 .. 12 m1 | 6 g1 | 7 .. 12 m2
  {
    Layout layout(13);
    layout.add_inner(6, 0, 2);
    layout.add_inner(9, 1, 1);
    layout.add_inner(12, 2, 3);
    for (int e : {6, 9, 12}) layout.add_outer(e, 3);
    layout.event.number = 10;
    const auto result = layout.event.run();
    check::frame_equal(report, "merger 1, 13 engines, event 10", result.frame[1],
                       check::output_frame(check::output_header(0, 10, 6, 0, 0, 0),
                                           seeds_of(layout, {{9, 0}, {12, 0}, {6, 0}, {12, 1}, {6, 1}, {12, 2}})));
    report.equal("merger 1, 13 engines: engine 12 accepted inner", result.counts.port_accepted[24], 3);
    report.equal("merger 1, 13 engines: engine 12 seeds", result.counts.seeds[12], 3);
  }

  // Thirteen engines, event 20: 20 mod 7 = 6, so merger 1 starts at engine 12
  // (twelve engines would start at 6 + 20 mod 6 = 8). Engine 6 has g0-g2,
  // engine 8 i0 i1, engine 10 k0-k2, engine 12 m0-m4, 13 seeds in all.
  //   step  engines looked at  taken    step  engines looked at  taken
  //    1    12                 m0        7    7 8                i1
  //    2    6                  g0        8    9 10               k1
  //    3    7 8                i0        9    11 12              m2
  //    4    9 10               k0       10    6                  g2
  //    5    11 12              m1       11    7 8 9 10           k2
  //    6    6                  g1
  // m3 and m4 stay behind: 2 truncated and the merge flag set.
  {
    Layout layout(13);
    layout.add_inner(6, 0, 3);
    layout.add_inner(8, 0, 2);
    layout.add_inner(12, 1, 5);
    layout.add_inner(10, 2, 3);
    for (int e : {6, 8, 10, 12}) layout.add_outer(e, 3);
    layout.event.number = 20;
    const auto result = layout.event.run();
    check::frame_equal(report, "merger 1, 13 engines, event 20", result.frame[1],
                       check::output_frame(check::output_header(0, 20, 11, 0, check::kMerge, 0),
                                           seeds_of(layout, {{12, 0}, {6, 0}, {8, 0}, {10, 0}, {12, 1}, {6, 1},
                                                             {8, 1}, {10, 1}, {12, 2}, {6, 2}, {10, 2}})));
    report.equal("merger 1, 13 engines, event 20: sent", result.counts.merger_sent[1], 11);
    report.equal("merger 1, 13 engines, event 20: truncated", result.counts.merger_truncated[1], 2);
    report.equal("merger 1, 13 engines, event 20: engine 12 seeds", result.counts.seeds[12], 5);
    report.equal("merger 1, 13 engines, event 20: merger 0 sent", result.counts.merger_sent[0], 0);
  }

  // The event number wraps at 4096, which 7 does not divide, so events 4095 and 0
  // both start at engine 6, and 4094 at engine 12. Engines 6, 11 and 12 have one seed each.
  for (auto [number, picks] : {std::make_pair(4094, std::vector<Pick>{{12, 0}, {6, 0}, {11, 0}}),
                               std::make_pair(4095, std::vector<Pick>{{6, 0}, {11, 0}, {12, 0}}),
                               std::make_pair(0, std::vector<Pick>{{6, 0}, {11, 0}, {12, 0}})}) {
    Layout layout(13);
    for (int e : {6, 11, 12}) layout.add_inner(e, 0, 1);
    for (int e : {6, 11, 12}) layout.add_outer(e, 1);
    layout.event.number = number;
    const auto result = layout.event.run();
    check::frame_equal(report, "merger 1, 13 engines, event " + std::to_string(number), result.frame[1],
                       check::output_frame(check::output_header(0, number, 3, 0, 0, 0), seeds_of(layout, picks)));
  }
}

void both_mergers(Report& report) {
  // Event 0. Merger 0: engine 1 alone with exactly 11 seeds, so nothing is left.
  // Merger 1 starts at engine 6: engines 7 (h) and 8 (i) with 6 seeds each alternate
  // h0 i0 h1 i1 ... h5, and i5 is truncated.
  Layout layout;
  layout.add_inner(1, 3, 11);
  layout.add_inner(7, 4, 6);
  layout.add_inner(8, 4, 6);
  for (int e : {1, 7, 8}) layout.add_outer(e, 5);
  layout.event.number = 0;
  layout.event.status = 0x9C3;
  const auto result = layout.event.run();
  std::vector<Pick> picks0, picks1;
  for (int n = 0; n < 11; ++n) picks0.push_back({1, n});
  for (int n = 0; n < 11; ++n) picks1.push_back({n % 2 ? 8 : 7, n / 2});
  check::frame_equal(report, "both mergers frame 0", result.frame[0],
                     check::output_frame(check::output_header(0, 0, 11, 0x9C3, 0, 0), seeds_of(layout, picks0)));
  check::frame_equal(report, "both mergers frame 1", result.frame[1],
                     check::output_frame(check::output_header(0, 0, 11, 0x9C3, check::kMerge, 0),
                                         seeds_of(layout, picks1)));
  report.equal("both mergers: merger 0 truncated", result.counts.merger_truncated[0], 0);
  report.equal("both mergers: merger 1 truncated", result.counts.merger_truncated[1], 1);
  report.equal("both mergers: merger 1 sent", result.counts.merger_sent[1], 11);
}

// Seed buffer of engine 4 (ports 8 and 9, L1 inner and L2 outer in every bin).
// One outer copy on link 5, inner copies on links 0 and 1 alternate in the store:
// index 2k is link 0 slot k+1, index 2k+1 is link 1 slot k+1.
struct Buffer {
  check::Event event;
  std::vector<Copy> inner;  // store order
  Copy outer;
};

Buffer buffer_event(int on_link0, int on_link1, const std::vector<int>& failing) {
  Buffer b;
  check::route_layer(b.event.tables, 0, 1u << 8);
  check::route_layer(b.event.tables, 1, 1u << 9);
  b.event.tables.window[4].fill(check::kWindowAll);
  b.event.tables.cuts[4][1] = 50;  // z0_max, and z0 = z1 here
  b.event.number = 0x0C4;
  std::vector<Copy> by_link[2];
  int index = 0;
  for (int k = 0; k < std::max(on_link0, on_link1); ++k) {
    for (int link = 0; link < 2; ++link) {
      if (k >= (link == 0 ? on_link0 : on_link1)) continue;
      const bool fails = std::find(failing.begin(), failing.end(), index) != failing.end();
      const uint64_t word = check::stub(0, 0x200 + 16 * link + k, 25, fails ? 100 : 10 + index, 0);
      b.event.stubs[link].push_back(word);
      b.inner.push_back({link, k + 1, word});
      ++index;
    }
  }
  const uint64_t outer = check::stub(1, 0x300, 38, 30, 0);
  b.event.stubs[5].push_back(outer);
  b.outer = {5, 1, outer};
  return b;
}

void buffer_case(Report& report, const std::string& name, const Buffer& b, const std::vector<int>& kept,
                 int truncated) {
  const auto result = b.event.run();
  std::vector<uint64_t> seeds;
  for (int n : kept)
    seeds.push_back(check::seed(4, b.inner[n].link, b.inner[n].slot, 5, 1, 0, check::stub_phi(b.inner[n].stub),
                                check::stub_z(b.inner[n].stub), 0));
  const int flags = truncated > 0 ? check::kSeed : 0;
  check::frame_equal(report, name + " frame 0", result.frame[0],
                     check::output_frame(check::output_header(0, 0x0C4, static_cast<int>(seeds.size()), 0, flags, 0),
                                         seeds));
  report.equal(name + " pairs", result.counts.pairs[4], static_cast<int64_t>(b.inner.size()));
  report.equal(name + " seeds", result.counts.seeds[4], static_cast<int64_t>(kept.size()));
  report.equal(name + " seeds truncated", result.counts.seeds_truncated[4], truncated);
  report.equal(name + " merger 0 truncated", result.counts.merger_truncated[0], 0);
  report.equal(name + " buffer size", static_cast<int64_t>(result.seed_buffer[4].size()),
               static_cast<int64_t>(seeds.size()));
  for (size_t n = 0; n < seeds.size() && n < result.seed_buffer[4].size(); ++n)
    report.equal_hex(name + " buffer " + std::to_string(n), result.seed_buffer[4][n], seeds[n]);
}

void seed_buffer(Report& report) {
  // 12 passing seeds: the buffer keeps store indices 0 to 10, index 11 (link 1 slot 6)
  // is truncated.
  buffer_case(report, "12 seeds", buffer_event(6, 6, {}), {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10}, 1);

  // 14 pairs, indices 2 and 5 fail the z0 cut: 12 pass, the first 11 of them are kept
  // (up to index 12) and index 13 is truncated.
  buffer_case(report, "14 pairs, 2 cut", buffer_event(7, 7, {2, 5}), {0, 1, 3, 4, 6, 7, 8, 9, 10, 11, 12}, 1);

  // 13 pairs, the same 2 cut: exactly 11 pass, nothing truncated. Index 12 is
  // link 0 slot 7, taken after link 1 runs out.
  buffer_case(report, "13 pairs, 2 cut", buffer_event(7, 6, {2, 5}), {0, 1, 3, 4, 6, 7, 8, 9, 10, 11, 12}, 0);
}

void flags(Report& report) {
  // copy truncation at port 17 (engine 8) flags merger 1 only
  {
    check::Event event;
    check::route_layer(event.tables, 2, 1u << 17);
    for (int link = 0; link < 3; ++link)
      for (int s = 1; s <= 15; ++s) event.stubs[link].push_back(check::stub(2, 16 * s + link, 52, 0, 0));
    event.number = 0x321;
    const auto result = event.run();
    check::frame_equal(report, "copy flag frame 0", result.frame[0],
                       check::output_frame(check::output_header(0, 0x321, 0, 0, 0, 0), {}));
    check::frame_equal(report, "copy flag frame 1", result.frame[1],
                       check::output_frame(check::output_header(0, 0x321, 0, 0, check::kCopy, 0), {}));
  }

  // pair truncation at engine 2 (20 outer copies, 3 hits each) flags merger 0 only,
  // with the seed flag (47 seeds) but not the merge flag (the buffer sends its 11)
  {
    check::Event event;
    check::route_layer(event.tables, 0, 1u << 4);
    check::route_layer(event.tables, 1, 1u << 5);
    event.tables.window[2].fill(check::kWindowAll);
    for (int s = 1; s <= 3; ++s) event.stubs[2].push_back(check::stub(0, 0x40 * s, 25, 0, 0));
    for (int link = 0; link < 2; ++link)
      for (int s = 1; s <= 10; ++s) event.stubs[link].push_back(check::stub(1, 0x800 + s, 38, 0, 0));
    event.number = 0x322;
    const auto result = event.run();
    report.equal_hex("pair flag merger 0 flags", (result.frame[0][0] >> 22) & 0xF, check::kPair | check::kSeed);
    report.equal_hex("pair flag merger 1 flags", (result.frame[1][0] >> 22) & 0xF, 0);
    report.equal("pair flag engine 2 pairs truncated", result.counts.pairs_truncated[2], 1);
    report.equal("pair flag engine 2 outer untested", result.counts.outer_untested[2], 4);
  }

  // bank 1 sets header bit 21 of both frames, seeds or not
  {
    Layout layout;
    layout.add_inner(0, 0, 1);
    layout.add_outer(0, 1);
    layout.event.bank = 1;
    layout.event.number = 0x323;
    const auto result = layout.event.run();
    check::frame_equal(report, "bank 1 frame 0", result.frame[0],
                       check::output_frame(check::output_header(0, 0x323, 1, 0, 0, 1), {layout.seed(0, 0)}));
    check::frame_equal(report, "bank 1 frame 1", result.frame[1],
                       check::output_frame(check::output_header(0, 0x323, 0, 0, 0, 1), {}));
  }
}

}  // namespace

int main() {
  Report report;
  report.group("merger 0 round robin", [&] { merger_round_robin(report); });
  report.group("merger 1", [&] { merger1(report); });
  report.group("both mergers", [&] { both_mergers(report); });
  report.group("seed buffer", [&] { seed_buffer(report); });
  report.group("truncation flags and bank", [&] { flags(report); });
  return report.finish();
}
