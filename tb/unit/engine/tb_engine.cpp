// engine_slice unit testbench: directed cases and random events against the step reference
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "bench.h"

namespace {

// compares one event with the reference
void compare(const Tables& tables, const Event& ev, const Observed& o, int index,
             bool expect_ready = true) {
  Result r = engine_ref::run_event(tables, ev, kEngine, mutate ? kDepth - 1 : kDepth);
  expect(o.ready == expect_ready, "seeds_ready seen", o.ready, expect_ready, index);
  if (!o.ready) return;
  int want_count = static_cast<int>(r.seeds.size());
  int want_trunc = (r.trunc_copy << 3) | (r.trunc_pair << 2) | (r.trunc_seed << 1);
  expect(o.count == want_count, "seed_count", o.count, want_count, index);
  expect(o.trunc == want_trunc, "trunc flags", o.trunc, want_trunc, index);
  for (int i = 0; i < 11; i++) {
    uint64_t want = i < want_count ? r.seeds[i] : 0;
    uint64_t got = i < static_cast<int>(o.seeds.size()) ? o.seeds[i] : ~0ull;
    expect(got == want, "seed word", static_cast<long>(got), static_cast<long>(want), index);
  }
  const Counts& k = o.counts;
  expect(k.inner_accepted == r.inner_accepted, "inner accepted", k.inner_accepted,
         r.inner_accepted, index);
  expect(k.inner_truncated == r.inner_truncated, "inner truncated", k.inner_truncated,
         r.inner_truncated, index);
  expect(k.inner_drops == r.inner_drops, "inner queue-full drops", k.inner_drops, r.inner_drops,
         index);
  expect(k.outer_accepted == r.outer_accepted, "outer accepted", k.outer_accepted,
         r.outer_accepted, index);
  expect(k.outer_truncated == r.outer_truncated, "outer truncated", k.outer_truncated,
         r.outer_truncated, index);
  expect(k.outer_drops == r.outer_drops, "outer queue-full drops", k.outer_drops, r.outer_drops,
         index);
  expect(k.inner_first_drop == r.inner_first_drop, "inner first drop step", k.inner_first_drop,
         r.inner_first_drop, index);
  expect(k.outer_first_drop == r.outer_first_drop, "outer first drop step", k.outer_first_drop,
         r.outer_first_drop, index);
  expect(k.pairs == static_cast<long>(r.pairs.size()), "pairs", k.pairs,
         static_cast<long>(r.pairs.size()), index);
  expect(k.pairs_truncated == r.pairs_truncated, "pairs truncated", k.pairs_truncated,
         r.pairs_truncated, index);
  expect(k.outer_untested == r.outer_untested, "outer untested", k.outer_untested,
         r.outer_untested, index);
  expect(k.seeds == static_cast<long>(r.seeds.size()), "seeds", k.seeds,
         static_cast<long>(r.seeds.size()), index);
  expect(k.seeds_truncated == r.seeds_truncated, "seeds truncated", k.seeds_truncated,
         r.seeds_truncated, index);

  // every pair as the step rule sends it
  expect(o.pairs.size() == r.pairs.size(), "pair list length", static_cast<long>(o.pairs.size()),
         static_cast<long>(r.pairs.size()), index);
  size_t n = std::min(o.pairs.size(), r.pairs.size());
  for (size_t i = 0; i < n; i++) {
    const auto& a = o.pairs[i];
    const auto& b = r.pairs[i];
    uint64_t outer = r.outer[b.outer];
    uint64_t want_outer = (static_cast<uint64_t>(engine_ref::field(outer, 36, 3)) << 32) |
                          (static_cast<uint64_t>(engine_ref::field(outer, 32, 4)) << 28) |
                          (static_cast<uint64_t>(engine_ref::field(outer, 20, 12)) << 16) |
                          (static_cast<uint64_t>(engine_ref::field(outer, 13, 7)) << 9) |
                          static_cast<uint64_t>(engine_ref::field(outer, 4, 9));
    expect(a.step == b.step && a.calc == b.calc && a.inner == b.inner, "pair step/calc/inner",
           a.step * 1000 + a.calc * 100 + a.inner, b.step * 1000 + b.calc * 100 + b.inner, index);
    expect(o.pair_outer[i] == want_outer, "pair outer copy", static_cast<long>(o.pair_outer[i]),
           static_cast<long>(want_outer), index);
  }
}

Event empty_event() { return Event{}; }

// random event at an occupancy of up to `stubs` per link
Event random_event(std::mt19937& rng, int stubs, int bank, double inner_share, double outer_share) {
  Event ev;
  ev.bank = bank;
  std::uniform_int_distribution<int> count(0, stubs);
  std::uniform_real_distribution<double> u(0, 1);
  int region_center = static_cast<int>(rng() % 8);
  for (int link = 0; link < 6; link++) {
    int n = count(rng);
    for (int s = 1; s <= n; s++) {
      int ports = (u(rng) < inner_share ? 1 : 0) | (u(rng) < outer_share ? 2 : 0);
      int region = (region_center + static_cast<int>(rng() % 3) - 1) & 7;
      int phi = static_cast<int>(rng() % 4096);
      if (u(rng) < 0.7) phi = 2000 + static_cast<int>(rng() % 64);
      int r = (ports & 2) ? 30 + static_cast<int>(rng() % 90) : 20 + static_cast<int>(rng() % 40);
      int z = static_cast<int>(rng() % 512) - 256;
      if (u(rng) < 0.7) z = static_cast<int>(rng() % 40) - 20;
      int bend = static_cast<int>(rng() % 16) - 8;
      ev.arrival[link][s - 1] = {make_copy(region, link, s, phi, r, z, bend), ports};
    }
  }
  return ev;
}

// outputs of the directed calculator case
void check_seed_fields(uint64_t seed, int rinv, int phi0, int z0, int tanl, const char* name) {
  auto f = [&](int low, int width) { return engine_ref::field(seed, low, width); };
  expect(engine_ref::sext(f(34, 12), 12) == rinv, name, engine_ref::sext(f(34, 12), 12), rinv, -1);
  expect(f(22, 12) == phi0, name, f(22, 12), phi0, -1);
  expect(engine_ref::sext(f(12, 10), 10) == z0, name, engine_ref::sext(f(12, 10), 10), z0, -1);
  expect(engine_ref::sext(f(0, 12), 12) == tanl, name, engine_ref::sext(f(0, 12), 12), tanl, -1);
}

// link and slot of the outer copy in pair i, from the finder's outer register
void check_pair_outer(const Observed& o, size_t i, int link, int slot, const char* name) {
  if (i >= o.pair_outer.size()) {
    expect(false, name, static_cast<long>(o.pair_outer.size()), static_cast<long>(i + 1), 0);
    return;
  }
  int got_link = static_cast<int>(o.pair_outer[i] >> 32 & 7);
  int got_slot = static_cast<int>(o.pair_outer[i] >> 28 & 15);
  expect(got_link == link && got_slot == slot, name, got_link * 100 + got_slot, link * 100 + slot,
         0);
}

// Forced collisions on the no_rw_check memories. Each case breaks the bank
// discipline or the window period, so the matching L1TT_SIM assertion must
// stop the run, and run.sh checks that it does.
int collide(Bench& bench, const Tables& tables, const std::string& name) {
  std::vector<TableWrite> writes;
  std::vector<Event> events;
  std::vector<long> extra_starts;

  // window lookups at entry 0 of bank 0 while bank 0 entry 0 is rewritten
  if (name == "window") {
    Event ev;
    for (int link = 0; link < 6; link++)
      for (int s = 1; s <= 15; s++)
        ev.arrival[link][s - 1] = {make_copy(0, link, s, 100, 20, 0, 0), 1};
    events = {ev, empty_event()};
    for (int i = 0; i < 120; i++) writes.push_back({0, 0, 0, tables.window[0][0], true});

  // pairs with dr = 0 in bank 0 while inverse dr entry 0 of bank 0 is rewritten
  } else if (name == "invdr") {
    Event ev;
    for (int s = 1; s <= 3; s++)
      ev.arrival[0][s - 1] = {make_copy(3, 0, s, 1000 + s, 40, 5, 0), 1};
    for (int s = 1; s <= 10; s++) {
      ev.arrival[1][s - 1] = {make_copy(3, 1, s, 1010 + s, 40, 10, 1), 2};
      ev.arrival[2][s - 1] = {make_copy(4, 2, s, 1020 + s, 40, 12, -1), 2};
    }
    events = {ev, empty_event()};
    for (int i = 0; i < 120; i++) writes.push_back({1, 0, 0, tables.invdr[0][0], true});

  // Three window starts in a row bring the inner store of the next event back
  // onto the event whose pairs are still draining.
  } else if (name == "inner") {
    Event drained, next;
    for (int link = 0; link < 6; link++)
      for (int s = 1; s <= 15; s++) {
        drained.arrival[link][s - 1] = {make_copy(3, link, s, 500 + s, 30, 0, 0), link < 3 ? 1 : 2};
        next.arrival[link][s - 1] = {make_copy(3, link, s, 700 + s, 30, 0, 0), 1};
      }
    events = {drained, next, empty_event(), empty_event()};
    extra_starts = {33, 34};

  // Two window starts in a row bring the outer store of the next event onto
  // the half the producer reads.
  } else if (name == "outer") {
    Event read, next;
    for (int s = 1; s <= 4; s++)
      read.arrival[0][s - 1] = {make_copy(3, 0, s, 500 + s, 30, 0, 0), 1};
    for (int link = 1; link < 6; link++)
      for (int s = 1; s <= 15; s++) {
        read.arrival[link][s - 1] = {make_copy(3, link, s, 600 + s, 60, 0, 0), 2};
        next.arrival[link][s - 1] = {make_copy(3, link, s, 700 + s, 60, 0, 0), 2};
      }
    events = {read, next, empty_event(), empty_event()};
    extra_starts = {33};

  } else {
    std::printf("FAIL: unknown collision case %s\n", name.c_str());
    return 2;
  }

  bench.run(events, writes, -1, 0, extra_starts);
  std::printf("FAIL collision case %s: no assertion stopped the run\n", name.c_str());
  return 1;
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  std::string table_dir;
  std::string collision;
  int random_events = 400;
  for (int i = 1; i < argc; i++) {
    if (!std::strcmp(argv[i], "+mutate")) mutate = true;
    if (!std::strcmp(argv[i], "+mutate=parity")) engine_ref::swap_parity = true;
    if (!std::strcmp(argv[i], "+misdrive")) misdrive = true;
    if (!std::strncmp(argv[i], "+events=", 8)) random_events = std::atoi(argv[i] + 8);
    if (!std::strncmp(argv[i], "+tables=", 8)) table_dir = argv[i] + 8;
    if (!std::strncmp(argv[i], "+collide=", 9)) collision = argv[i] + 9;
  }
  if (table_dir.empty()) {
    std::printf("FAIL: no +tables=DIR given\n");
    return 2;
  }
  Tables tables = load_tables(table_dir);
  Bench bench(context.get());
  if (!collision.empty()) return collide(bench, tables, collision);

  // 1. queue and arbiter: every link sends 15 copies to the inner port
  {
    Event ev;
    for (int link = 0; link < 6; link++)
      for (int s = 1; s <= 15; s++)
        ev.arrival[link][s - 1] = {make_copy(0, link, s, 100, 20, 0, 0), 1};
    auto seen = bench.run({ev, empty_event()});
    const Counts& k = seen[0].counts;
    // Hand count: 90 copies, three queues each fed in every step 0 to 29 and
    // served every third step. Link 5 slot 6 finds queue 2 full in step 11.
    // 31 takes in steps 1 to 31, 37 queue-full drops, 22 left at window end.
    expect(k.inner_accepted == 31, "port case: accepted", k.inner_accepted, 31, 0);
    expect(k.inner_drops == 37, "port case: queue-full drops", k.inner_drops, 37, 0);
    expect(k.inner_first_drop == 11, "port case: first drop step", k.inner_first_drop, 11, 0);
    expect(k.inner_truncated == 59, "port case: truncated", k.inner_truncated, 59, 0);
    expect(seen[0].trunc == 8, "port case: copy flag only", seen[0].trunc, 8, 0);
    compare(tables, ev, seen[0], 0);
    compare(tables, empty_event(), seen[1], 1);
    std::printf("port case: accepted %ld, queue-full drops %ld, truncated %ld\n",
                k.inner_accepted, k.inner_drops, k.inner_truncated);
  }

  // 2. finder: 20 outer copies, each compatible with exactly the 3 inner copies.
  // Every outer copy takes two steps, so outer k loads in step 2k. Outer 15 loads
  // in step 30 and drains two pairs in step 31: 47 pairs sent, 1 truncated, and
  // outer copies 16 to 19 are never read.
  {
    Event ev;
    for (int s = 1; s <= 3; s++)
      ev.arrival[0][s - 1] = {make_copy(3, 0, s, 1000 + s, 25, 5, 0), 1};
    for (int s = 1; s <= 10; s++) {
      ev.arrival[1][s - 1] = {make_copy(3, 1, s, 1010 + s, 40, 10, 1), 2};
      ev.arrival[2][s - 1] = {make_copy(4, 2, s, 1020 + s, 41, 12, -1), 2};
    }
    auto seen = bench.run({ev, empty_event()});
    const Counts& k = seen[0].counts;
    expect(k.pairs == 47, "finder case: pairs", k.pairs, 47, 0);
    expect(k.pairs_truncated == 1, "finder case: pairs truncated", k.pairs_truncated, 1, 0);
    expect(k.outer_untested == 4, "finder case: outer untested", k.outer_untested, 4, 0);
    compare(tables, ev, seen[0], 0);
    std::printf("finder case: pairs %ld, truncated %ld, untested %ld, seeds %d\n", k.pairs,
                k.pairs_truncated, k.outer_untested, seen[0].count);
  }

  // 3. calculator at saturation, with cuts opened up in bank 1
  {
    Tables open = tables;
    std::vector<TableWrite> writes;
    uint32_t cut_words[4] = {4095, 1023, 0x800, 0x7FF};
    for (int i = 0; i < 4; i++) {
      open.cuts[1][i] = cut_words[i];
      writes.push_back({2, i, 1, cut_words[i], true});
    }
    // writes to another engine are ignored
    writes.push_back({2, 0, 1, 0, false});
    writes.push_back({1, 0, 0, 5, false});
    bench.run({empty_event(), empty_event()}, writes);

    // dr = 0 reads the largest table word (bit 17 set): dphi = +-100, dz = +-10
    Event ev;
    ev.bank = 1;
    ev.arrival[0][0] = {make_copy(2, 0, 1, 1000, 50, 10, 0), 1};
    ev.arrival[1][0] = {make_copy(2, 1, 1, 1100, 50, 20, 0), 2};
    ev.arrival[2][0] = {make_copy(2, 2, 1, 900, 50, 0, 0), 2};
    auto seen = bench.run({ev, empty_event()});
    compare(open, ev, seen[0], 0);
    uint32_t inv = open.invdr[1][0];
    // Link 2 sends slot 1 in step 0 and link 1 in step 1, so the outer store
    // and the seeds have the negative case first.
    if (inv == 0x3FFFF && seen[0].count == 2 && seen[0].seeds.size() >= 2) {
      // p1 = -26214300 >>> 10 = -25600 -> -2048, p2 = -102400 >>> 6 = -1600
      check_seed_fields(seen[0].seeds[0], -2048, 2600, 511, -2048, "saturation -");
      // p1 = 100*262143 >>> 10 = 25599 -> 2047, p2 = 50*2047 >>> 6 = 1599
      check_seed_fields(seen[0].seeds[1], 2047, (1000 - 1599) & 0xFFF, -512, 2047, "saturation +");
    } else {
      expect(false, "saturation case: table word or seed count", seen[0].count, 2, 0);
    }
    std::printf("calculator case: %d seeds, inverse dr 0x%x\n", seen[0].count, inv);
  }

  // 4. seed buffer overflow: 16 passing pairs with the open cuts of bank 1
  {
    Tables open = tables;
    uint32_t cut_words[4] = {4095, 1023, 0x800, 0x7FF};
    for (int i = 0; i < 4; i++) open.cuts[1][i] = cut_words[i];
    Event ev;
    ev.bank = 1;
    for (int s = 1; s <= 4; s++) {
      ev.arrival[0][s - 1] = {make_copy(5, 0, s, 300 + s, 30, 0, 2), 1};
      ev.arrival[1][s - 1] = {make_copy(5, 1, s, 310 + s, 60, 5, 2), 2};
    }
    auto seen = bench.run({ev, empty_event()});
    compare(open, ev, seen[0], 0);
    expect(seen[0].count == 11, "overflow case: count", seen[0].count, 11, 0);
    expect(seen[0].counts.seeds_truncated == 5, "overflow case: truncated",
           seen[0].counts.seeds_truncated, 5, 0);
    expect(seen[0].trunc == 2, "overflow case: seed flag only", seen[0].trunc, 2, 0);
    std::printf("overflow case: count %d, truncated %ld, flags %d\n", seen[0].count,
                seen[0].counts.seeds_truncated, seen[0].trunc);
    tables = open;
  }

  // The shared-bus cases run in bank 1 with the open cuts, so every pair
  // gives a seed. The inner copy (region 3, bend 0) accepts every outer copy
  // (region 3, bend 1).
  const uint64_t probe_inner = make_copy(3, 0, 1, 2000, 25, 5, 0);
  const uint64_t probe_outer = make_copy(3, 1, 1, 2010, 40, 10, 1);
  expect(engine_ref::compatible(tables, 1, probe_inner, probe_outer), "probe pair compatible", 0,
         1, -1);

  // 5. links 0 and 1 alternate in queue 0 of the outer port: the store and the
  // finder see link 0 slot 1, link 1 slot 1, link 0 slot 2 and so on
  {
    Event ev;
    ev.bank = 1;
    for (int s = 1; s <= 15; s++)
      for (int link = 0; link < 2; link++)
        ev.arrival[link][s - 1] = {make_copy(3, link, s, 2000 + 16 * link + s, 40, 10, 1), 2};
    ev.arrival[2][0] = {make_copy(3, 2, 1, 2000, 25, 5, 0), 1};
    auto seen = bench.run({ev, empty_event()});
    const Counts& k = seen[0].counts;
    compare(tables, ev, seen[0], 0);
    expect(k.outer_accepted == 30 && k.outer_truncated == 0, "pair case: outer accepted",
           k.outer_accepted, 30, 0);
    expect(k.pairs == 30, "pair case: pairs", k.pairs, 30, 0);
    for (size_t i = 0; i < 30; i++)
      check_pair_outer(seen[0], i, static_cast<int>(i % 2), static_cast<int>(i / 2 + 1),
                       "pair case: outer link and slot");
    std::printf("pair case: outer accepted %ld, pairs %ld, seeds %d of %ld\n", k.outer_accepted,
                k.pairs, seen[0].count, k.seeds + k.seeds_truncated);
  }

  // 6. all three buses busy in steps 0 to 5: slots 1 to 3 of every link to the
  // outer port. The arbiter serves queues 0, 1, 2 in turn from step 1, so the
  // store holds links 0 2 4 1 3 5 of slot 1, then of slot 2, then of slot 3.
  {
    Event ev;
    ev.bank = 1;
    for (int link = 0; link < 6; link++)
      for (int s = 1; s <= 3; s++)
        ev.arrival[link][s - 1] = {make_copy(3, link, s, 2000 + 16 * link + s, 40, 10, 1), 2};
    ev.arrival[0][3] = {make_copy(3, 0, 4, 2000, 25, 5, 0), 1};
    auto seen = bench.run({ev, empty_event()});
    const Counts& k = seen[0].counts;
    compare(tables, ev, seen[0], 0);
    expect(k.outer_accepted == 18 && k.outer_truncated == 0, "three-bus case: outer accepted",
           k.outer_accepted, 18, 0);
    expect(k.inner_accepted == 1, "three-bus case: inner accepted", k.inner_accepted, 1, 0);
    expect(k.pairs == 18, "three-bus case: pairs", k.pairs, 18, 0);
    for (size_t i = 0; i < 18; i++) {
      int turn = static_cast<int>(i / 3);
      check_pair_outer(seen[0], i, 2 * static_cast<int>(i % 3) + turn % 2, turn / 2 + 1,
                       "three-bus case: outer link and slot");
    }
    std::printf("three-bus case: outer accepted %ld, pairs %ld\n", k.outer_accepted, k.pairs);
  }

  // 7. slot 15 of links 1, 3 and 5 in step 29, the last arrival step. Steps 30
  // and 31 take links 1 and 3, and link 5 is left in its queue at window end.
  {
    Event ev;
    ev.bank = 1;
    for (int link = 1; link < 6; link += 2)
      ev.arrival[link][14] = {make_copy(3, link, 15, 2000 + link, 25, 5, 0), 1};
    ev.arrival[0][0] = {make_copy(3, 0, 1, 2010, 40, 10, 1), 2};
    auto seen = bench.run({ev, empty_event()});
    const Counts& k = seen[0].counts;
    compare(tables, ev, seen[0], 0);
    expect(k.inner_accepted == 2, "slot 15 case: inner accepted", k.inner_accepted, 2, 0);
    expect(k.inner_truncated == 1 && k.inner_drops == 0, "slot 15 case: left at window end",
           k.inner_truncated, 1, 0);
    expect(seen[0].trunc == 8, "slot 15 case: copy flag only", seen[0].trunc, 8, 0);
    expect(seen[0].count == 2, "slot 15 case: seeds", seen[0].count, 2, 0);
    for (int i = 0; i < 2 && i < static_cast<int>(seen[0].seeds.size()); i++) {
      int link = engine_ref::field(seen[0].seeds[i], 57, 3);
      int slot = engine_ref::field(seen[0].seeds[i], 53, 4);
      expect(link == 2 * i + 1 && slot == 15, "slot 15 case: inner link and slot of seed",
             link * 100 + slot, (2 * i + 1) * 100 + 15, 0);
    }
    std::printf("slot 15 case: inner accepted %ld, truncated %ld, seeds %d\n", k.inner_accepted,
                k.inner_truncated, seen[0].count);
  }

  // 8. Queue overflow at QUEUE_DEPTH: links 0 to 3 send all 15 slots to the
  // inner port. Queues 0 and 1 each gain a copy per step and are served every
  // other step, so queue 1 holds 8 when link 3 slot 8 arrives in step 15, and
  // queue 0 holds 8 when link 0 slot 9 arrives in step 16. 31 taken, 15 drops,
  // 14 left at window end.
  {
    Event ev;
    ev.bank = 1;
    for (int link = 0; link < 4; link++)
      for (int s = 1; s <= 15; s++)
        ev.arrival[link][s - 1] = {make_copy(3, link, s, 2000 + 16 * link + s, 25, 5, 0), 1};
    auto seen = bench.run({ev, empty_event()});
    const Counts& k = seen[0].counts;
    compare(tables, ev, seen[0], 0);
    expect(k.inner_accepted == 31, "overflow case: accepted", k.inner_accepted, 31, 0);
    expect(k.inner_drops == 15, "overflow case: queue-full drops", k.inner_drops, 15, 0);
    expect(k.inner_first_drop == 15, "overflow case: first drop step", k.inner_first_drop, 15, 0);
    expect(k.inner_truncated == 29, "overflow case: truncated", k.inner_truncated, 29, 0);
    std::printf("queue overflow case: accepted %ld, queue-full drops %ld from step %d, truncated %ld\n",
                k.inner_accepted, k.inner_drops, k.inner_first_drop, k.inner_truncated);
  }

  // 9. event not released after a pipeline reset
  {
    std::mt19937 rng(7);
    Event ev = random_event(rng, 15, 0, 0.6, 0.6);
    ev.live = false;
    auto seen = bench.run({ev, empty_event()});
    compare(tables, ev, seen[0], 0);
    expect(seen[0].counts.inner_accepted == 0 && seen[0].count == 0, "not live: empty",
           seen[0].count, 0, 0);
  }

  // 10. random events in each bank, with the other bank's windows rewritten
  // (same contents) during the traffic, as the bank rule allows
  {
    long pairs = 0, seeds = 0, trunc_events = 0;
    size_t total = 0;
    for (int bank = 0; bank < 2; bank++) {
      std::mt19937 rng(12345 + bank);
      std::vector<Event> events;
      for (int i = 0; i < random_events / 2; i++) {
        int stubs = i % 3 == 0 ? 15 : i % 3 == 1 ? 10 : 4;
        events.push_back(random_event(rng, stubs, bank, 0.5, 0.5));
      }
      std::vector<TableWrite> writes;
      for (int i = 0; i < 128; i++) writes.push_back({0, i, 1 - bank, tables.window[1 - bank][i], true});
      auto seen = bench.run(events, writes);
      for (size_t i = 0; i < events.size(); i++) {
        compare(tables, events[i], seen[i], static_cast<int>(total + i));
        pairs += seen[i].counts.pairs;
        seeds += seen[i].count;
        trunc_events += seen[i].trunc != 0;
      }
      total += events.size();
    }
    std::printf("random: %zu events, %ld pairs, %ld seeds, %ld events with a truncation flag\n",
                total, pairs, seeds, trunc_events);
  }

  // 11. reset in mid-traffic, then clean events
  {
    std::mt19937 rng(99);
    std::vector<Event> events;
    for (int i = 0; i < 12; i++) events.push_back(random_event(rng, 12, 0, 0.5, 0.5));
    // reset from cycle 28 of event 4 for 16 cycles: events 0 to 2 are complete,
    // 3 and 4 are emptied, and the window of event 5 starts during the reset
    auto seen = bench.run(events, {}, 4, 28);
    for (int i = 0; i < 12; i++) {
      if (i >= 3 && i <= 5)
        expect(!seen[i].ready, "reset: no seeds_ready for events cut by the reset", seen[i].ready,
               0, i);
      else
        compare(tables, events[i], seen[i], i);
    }
  }

  std::printf("bus parity: %ld checks, %ld errors\n", bench.parity_checks, bench.parity_errors);
  std::printf("%d checks, %d failures\n", checks, failures);
  std::printf(failures ? "FAIL\n" : "PASS\n");
  return failures ? 1 : 0;
}
