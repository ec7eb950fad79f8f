// Seed calculators and cuts, one pair per event
#include "checks.h"

using check::Report;

namespace {

struct Hit {
  int phi, r, z;
};

struct Cuts {
  int rinv_max = 0xFFF, z0_max = 0x3FF, tanl_min = -2048, tanl_max = 2047;
};

struct Expected {
  int rinv, phi0, z0, tanl;
  bool pass;
};

// Inner stub on link 0 slot 1 (L1, port 2e), outer on link 1 slot 1 (L2, port 2e+1).
// inverse is written at index (r2 - r1) mod 128 of the engine's table.
l1tt::EventResult run_pair(int engine, Hit inner, Hit outer, uint32_t inverse, Cuts cuts) {
  check::Event event;
  check::route_layer(event.tables, 0, 1u << (2 * engine));
  check::route_layer(event.tables, 1, 1u << (2 * engine + 1));
  for (int e = 0; e < 12; ++e) {
    event.tables.window[e].fill(check::kWindowAll);
    if (e != engine) {
      event.tables.invdr[e].fill(9999);
      event.tables.cuts[e] = {0, 0, 0, 0};
    }
  }
  event.tables.invdr[engine][(outer.r - inner.r) & 127] = inverse;
  event.tables.cuts[engine] = {static_cast<uint32_t>(cuts.rinv_max), static_cast<uint32_t>(cuts.z0_max),
                               static_cast<uint32_t>(cuts.tanl_min & 0xFFF),
                               static_cast<uint32_t>(cuts.tanl_max & 0xFFF)};
  event.stubs[0].push_back(check::stub(0, inner.phi, inner.r, inner.z, 1));
  event.stubs[1].push_back(check::stub(1, outer.phi, outer.r, outer.z, -1));
  event.number = 0x71A;
  return event.run();
}

void expect_seed(Report& report, const std::string& name, int engine, Hit inner, Hit outer,
                 uint32_t inverse, Cuts cuts, Expected want) {
  const auto result = run_pair(engine, inner, outer, inverse, cuts);
  const int merger = engine < 6 ? 0 : 1;
  std::vector<uint64_t> seeds;
  if (want.pass) seeds.push_back(check::seed(engine, 0, 1, 1, 1, want.rinv, want.phi0, want.z0, want.tanl));
  report.equal(name + ": pairs", result.counts.pairs[engine], 1);
  report.equal(name + ": seeds", result.counts.seeds[engine], want.pass ? 1 : 0);
  if (want.pass && ((result.frame[merger][0] >> 38) & 0xF) == 1) {
    const uint64_t got = result.frame[merger][1];
    report.equal(name + ": rinv", ((static_cast<int64_t>(got >> 34) & 0xFFF) ^ 0x800) - 0x800, want.rinv);
    report.equal(name + ": phi0", static_cast<int64_t>(got >> 22) & 0xFFF, want.phi0);
    report.equal(name + ": z0", ((static_cast<int64_t>(got >> 12) & 0x3FF) ^ 0x200) - 0x200, want.z0);
    report.equal(name + ": tanl", ((static_cast<int64_t>(got) & 0xFFF) ^ 0x800) - 0x800, want.tanl);
  }
  check::frame_equal(report, name + " frame", result.frame[merger],
                     check::output_frame(check::output_header(0, 0x71A, static_cast<int>(seeds.size()),
                                                              0, 0, 0),
                                         seeds));
}

void formulas(Report& report) {
  const Cuts open;

  // phi 1000 -> 1100, r 25 -> 38 (index 13, inverse 5041), z 10 -> 30
  //   dphi 100, p1 504100, >>>10 492, p2 25*492 = 12300, >>>6 192, phi0 808
  //   dz 20, p3 100820, >>>9 196, p4 4900, >>>7 38, z0 10 - 38 = -28
  expect_seed(report, "positive", 0, {1000, 25, 10}, {1100, 38, 30}, 5041, open, {492, 808, -28, 196, true});

  // the same pair reversed, so every shift rounds toward minus infinity
  //   dphi -100, p1 -504100, >>>10 -493 (not -492), p2 -12325, >>>6 -193, phi0 1293
  //   dz -20, p3 -100820, >>>9 -197, p4 -4925, >>>7 -39, z0 30 + 39 = 69
  expect_seed(report, "negative", 0, {1100, 25, 30}, {1000, 38, 10}, 5041, open, {-493, 1293, 69, -197, true});

  // inverse 1024 and r1 0 make rinv = dphi, tanl = 2*dz, phi0 = phi1, z0 = z1
  //   (50 - 4000) mod 4096 = 146
  expect_seed(report, "dphi wraps up", 0, {4000, 0, 0}, {50, 10, 0}, 1024, open, {146, 4000, 0, 0, true});
  //   (4000 - 50) mod 4096 = 3950, sext12 -146
  expect_seed(report, "dphi wraps down", 0, {50, 0, 0}, {4000, 10, 0}, 1024, open, {-146, 50, 0, 0, true});

  // phi0 modulo 4096, r1 64: p2 = 64*100 = 6400, >>>6 100
  //   10 - 100 = -90 -> 4006
  expect_seed(report, "phi0 wraps below 0", 0, {10, 64, 0}, {110, 74, 0}, 1024, open, {100, 4006, 0, 0, true});
  //   4090 + 100 = 4190 -> 94
  expect_seed(report, "phi0 wraps above 4095", 0, {4090, 64, 0}, {3990, 74, 0}, 1024, open, {-100, 94, 0, 0, true});

  // rinv saturation, inverse 65536 at r 20 -> 21
  //   2047*65536 >>>10 = 131008 -> 2047, p2 20*2047 = 40940, >>>6 639, phi0 -639 -> 3457
  expect_seed(report, "rinv saturates high", 0, {0, 20, 0}, {2047, 21, 0}, 65536, open, {2047, 3457, 0, 0, true});
  //   dphi 2048 -> -2048, p1 -134217728, >>>10 -131072 -> -2048, p2 -40960, >>>6 -640, phi0 640
  expect_seed(report, "rinv saturates low", 0, {0, 20, 0}, {2048, 21, 0}, 65536, open, {-2048, 640, 0, 0, true});

  // the inverse is unsigned 18 bits: 0x3FFFF = 262143, not -1
  //   dphi 1: 262143 >>>10 = 255; dz 1: 262143 >>>9 = 511
  expect_seed(report, "inverse unsigned 18 bits", 0, {100, 0, 0}, {101, 5, 1}, 0x3FFFF, open, {255, 100, 0, 511, true});
  // only word bits 17:0 are the inverse: 0xFFFC0400 reads as 1024
  expect_seed(report, "inverse word bits 17:0", 0, {100, 0, 0}, {101, 5, 1}, 0xFFFC0400u, open, {1, 100, 0, 2, true});

  // r1 127 is unsigned and (0 - 127) mod 128 = 1 indexes the table
  //   dphi 10 -> rinv 10, p2 1270, >>>6 19, phi0 481
  //   dz 20 -> p3 20480, >>>9 40, p4 127*40 = 5080, >>>7 39, z0 100 - 39 = 61
  expect_seed(report, "r1 127", 0, {500, 127, 100}, {510, 0, 120}, 1024, open, {10, 481, 61, 40, true});

  // r1 = r2 uses entry 0: inverse 2048, dphi 10 -> 20480 >>>10 = 20, p2 40*20 = 800, >>>6 12,
  // phi0 188; dz 4 -> 8192 >>>9 = 16, p4 640, >>>7 5, z0 5 - 5 = 0
  expect_seed(report, "dr 0", 0, {200, 40, 5}, {210, 40, 9}, 2048, open, {20, 188, 0, 16, true});

  // smallest negative products: p2 = -1 >>>6 = -1, p4 = -2 >>>7 = -1
  //   dphi -1 -> -1024 >>>10 = -1, phi0 1000 + 1; dz -1 -> -1024 >>>9 = -2, z0 0 + 1
  expect_seed(report, "shift of -1", 0, {1000, 1, 0}, {999, 11, -1}, 1024, open, {-1, 1001, 1, -2, true});

  // dz is exact in 10 bits: 255 - (-256) = 511 -> tanl 1022
  expect_seed(report, "dz 511", 0, {700, 0, -256}, {700, 10, 255}, 1024, open, {0, 700, -256, 1022, true});
  expect_seed(report, "dz -511", 0, {700, 0, 255}, {700, 10, -256}, 1024, open, {0, 700, 255, -1022, true});

  // tanl and z0 saturation, inverse 65536, r1 100
  //   511*65536 >>>9 = 65408 -> 2047, p4 204700, >>>7 1599, z0 -256 - 1599 -> -512
  expect_seed(report, "tanl and z0 saturate", 0, {300, 100, -256}, {300, 101, 255}, 65536, open, {0, 300, -512, 2047, true});
  //   -65408 -> -2048, p4 -204800, >>>7 -1600, z0 255 + 1600 -> 511
  expect_seed(report, "tanl and z0 saturate negative", 0, {300, 100, 255}, {300, 101, -256}, 65536, open, {0, 300, 511, -2048, true});

  // engine 7 reads its own tables and its seed leaves on merger 1
  expect_seed(report, "engine 7", 7, {1000, 25, 10}, {1100, 38, 30}, 5041, open, {492, 808, -28, 196, true});
}

void cuts(Report& report) {
  // inverse 1024, r1 0: rinv = dphi, tanl = 2*dz, z0 = z1
  auto limit = [](int rinv_max, int z0_max, int tanl_min, int tanl_max) {
    Cuts c;
    c.rinv_max = rinv_max;
    c.z0_max = z0_max;
    c.tanl_min = tanl_min;
    c.tanl_max = tanl_max;
    return c;
  };
  const Hit base = {1000, 0, 0};
  expect_seed(report, "rinv 300, max 300", 0, base, {1300, 10, 0}, 1024, limit(300, 1023, -2048, 2047), {300, 1000, 0, 0, true});
  expect_seed(report, "rinv 300, max 299", 0, base, {1300, 10, 0}, 1024, limit(299, 1023, -2048, 2047), {300, 1000, 0, 0, false});
  expect_seed(report, "rinv -300, max 300", 0, base, {700, 10, 0}, 1024, limit(300, 1023, -2048, 2047), {-300, 1000, 0, 0, true});
  expect_seed(report, "rinv -300, max 299", 0, base, {700, 10, 0}, 1024, limit(299, 1023, -2048, 2047), {-300, 1000, 0, 0, false});
  expect_seed(report, "rinv -2048, max 2048", 0, {0, 20, 0}, {2048, 21, 0}, 65536, limit(2048, 1023, -2048, 2047), {-2048, 640, 0, 0, true});
  expect_seed(report, "rinv -2048, max 2047", 0, {0, 20, 0}, {2048, 21, 0}, 65536, limit(2047, 1023, -2048, 2047), {-2048, 640, 0, 0, false});

  expect_seed(report, "z0 200, max 200", 0, {1000, 0, 200}, {1000, 10, 200}, 1024, limit(4095, 200, -2048, 2047), {0, 1000, 200, 0, true});
  expect_seed(report, "z0 200, max 199", 0, {1000, 0, 200}, {1000, 10, 200}, 1024, limit(4095, 199, -2048, 2047), {0, 1000, 200, 0, false});
  expect_seed(report, "z0 -200, max 200", 0, {1000, 0, -200}, {1000, 10, -200}, 1024, limit(4095, 200, -2048, 2047), {0, 1000, -200, 0, true});
  expect_seed(report, "z0 -200, max 199", 0, {1000, 0, -200}, {1000, 10, -200}, 1024, limit(4095, 199, -2048, 2047), {0, 1000, -200, 0, false});
  expect_seed(report, "z0 -512, max 512", 0, {300, 100, -256}, {300, 101, 255}, 65536, limit(4095, 512, -2048, 2047), {0, 300, -512, 2047, true});
  expect_seed(report, "z0 -512, max 511", 0, {300, 100, -256}, {300, 101, 255}, 65536, limit(4095, 511, -2048, 2047), {0, 300, -512, 2047, false});

  expect_seed(report, "tanl 60, max 60", 0, base, {1000, 10, 30}, 1024, limit(4095, 1023, -2048, 60), {0, 1000, 0, 60, true});
  expect_seed(report, "tanl 60, max 59", 0, base, {1000, 10, 30}, 1024, limit(4095, 1023, -2048, 59), {0, 1000, 0, 60, false});
  expect_seed(report, "tanl 60, min 60", 0, base, {1000, 10, 30}, 1024, limit(4095, 1023, 60, 2047), {0, 1000, 0, 60, true});
  expect_seed(report, "tanl 60, min 61", 0, base, {1000, 10, 30}, 1024, limit(4095, 1023, 61, 2047), {0, 1000, 0, 60, false});
  expect_seed(report, "tanl -60, min -60", 0, base, {1000, 10, -30}, 1024, limit(4095, 1023, -60, 2047), {0, 1000, 0, -60, true});
  expect_seed(report, "tanl -60, min -59", 0, base, {1000, 10, -30}, 1024, limit(4095, 1023, -59, 2047), {0, 1000, 0, -60, false});
  expect_seed(report, "tanl -60, max -60", 0, base, {1000, 10, -30}, 1024, limit(4095, 1023, -2048, -60), {0, 1000, 0, -60, true});
  expect_seed(report, "tanl -60, max -61", 0, base, {1000, 10, -30}, 1024, limit(4095, 1023, -2048, -61), {0, 1000, 0, -60, false});
}

}  // namespace

int main() {
  Report report;
  report.group("calculator formulas", [&] { formulas(report); });
  report.group("cuts at the limits", [&] { cuts(report); });
  return report.finish();
}
