// Default tables of the toy sector and their register-bus form
#include <algorithm>
#include <cmath>

#include "l1tt/model.h"
#include "l1tt/toy_sector.h"

namespace l1tt {

using namespace toy;

namespace {

constexpr int kBendWindow = 1;    // outer bend within inner bend +- 1
constexpr int kRegionWidth = 512;  // phi codes

// Curvature and z0 cuts per engine, set near the largest |rinv| and |z0| of
// true pairs of tracks above 2 GeV with |z0| <= 15 cm (l1tt_rates --cut-study)
// and rounded up. Disk pairs measure dr in whole cm over a few cm, so their
// curvature and z0 resolution is poor and their cuts are wider.
struct CurvatureCuts {
  int rinv_max, z0_max;
};
// In the engine order of kEngineLayers: L1L2 L3L4 L5L6 D1D2 D3D4 L1D1, then
// L2L3 L4L5 L1L3 D2D3 D4D5 L2D1, then D3D5.
constexpr std::array<CurvatureCuts, 13> kCurvatureCuts = {{
    {1500, 20}, {1500, 20}, {1550, 20}, {1750, 40}, {1650, 45}, {1650, 35},
    {1500, 20}, {1500, 20}, {1500, 20}, {1700, 45}, {1700, 50}, {1650, 30},
    {1550, 30},
}};
static_assert(kCurvatureCuts.size() == kEngineLayers.size());

// tan(lambda) range of the pair, widened by the rounding of z and r to 1 cm
std::pair<int, int> tanl_cut(int engine) {
  const LayerPair pair = kEngineLayers[engine];
  const PairReach reach = pair_reach(engine);
  const bool inner_barrel = is_barrel(pair.inner), outer_barrel = is_barrel(pair.outer);
  const double dz_error = 0.5 * (inner_barrel + outer_barrel);
  const double dr_error = 0.5 * (!inner_barrel + !outer_barrel);

  // dr is smallest at the steep end of the range
  auto error = [&](double tanl, double dr) {
    return (dz_error + std::fabs(tanl) * dr_error) / std::max(1.0, dr);
  };
  double high = reach.tanl_max + error(reach.tanl_max, reach.dr_min);
  double low = reach.tanl_min - error(reach.tanl_min, reach.dr_max);
  auto code = [](double tanl) { return std::clamp(static_cast<int>(std::floor(tanl * 128)), -2047, 2047); };
  return {code(low), code(high) + 1};
}

std::array<uint16_t, 128> window_table(int engine) {
  std::array<uint16_t, 128> table{};
  const PairReach reach = pair_reach(engine);

  for (int region = 0; region < 8; region++) {
    for (int code = 0; code < 16; code++) {
      int bend = (code ^ 8) - 8;
      int low = std::max(-8, bend - kBendWindow);
      int high = std::min(7, bend + kBendWindow);

      // Outer regions the track can reach from anywhere in the inner region.
      // The 5% covers the helix bending away from its chord.
      double spread = 0.5 + 2 * kBendSmear;
      double dphi_min = 0, dphi_max = 0;
      for (double b : {bend - spread, bend + spread}) {
        for (double dr : {reach.dr_min, reach.dr_max}) {
          double dphi = 1.05 * kPhiSlopePerBend * b * dr;
          dphi_min = std::min(dphi_min, dphi);
          dphi_max = std::max(dphi_max, dphi);
        }
      }
      int step_low = std::min(-1, static_cast<int>(std::floor((dphi_min - 1) / kRegionWidth)));
      int step_high = std::max(1, static_cast<int>(std::floor((kRegionWidth - 1 + dphi_max + 1) / kRegionWidth)));
      int mask = 0;
      for (int k = step_low; k <= step_high; k++)
        if (region + k >= 0 && region + k < 8) mask |= 1 << (region + k);

      table[(region << 4) | code] = static_cast<uint16_t>(mask | (low & 0xF) << 8 | (high & 0xF) << 12);
    }
  }
  return table;
}

}  // namespace

TableBank default_tables(int engines) {
  TableBank tables;
  engines = std::clamp(engines, 0, kMaxEngines);
  const int defined = std::min(engines, static_cast<int>(kEngineLayers.size()));

  // tagger tables
  for (int layer = 0; layer < 16; layer++) {
    uint32_t mask = 0;
    for (int e = 0; e < defined; e++) {
      if (kEngineLayers[e].inner == layer) mask |= uint32_t{1} << (2 * e);
      if (kEngineLayers[e].outer == layer) mask |= uint32_t{1} << (2 * e + 1);
    }
    for (int bin = 0; bin < 16; bin++) tables.layer_pair[(layer << 4) | bin] = mask;
    for (int phi = 0; phi < 64; phi++) tables.region[(layer << 6) | phi] = static_cast<uint8_t>(phi >> 3);
  }

  // engine tables, zero for an engine without a layer pair
  tables.window.assign(engines, {});
  tables.invdr.assign(engines, {});
  tables.cuts.assign(engines, {});
  for (int e = 0; e < defined; e++) {
    tables.window[e] = window_table(e);
    for (int dr = 1; dr < 128; dr++)
      tables.invdr[e][dr] = std::min<uint32_t>(0x3FFFF, static_cast<uint32_t>(std::lround(65536.0 / dr)));
    const auto [tanl_min, tanl_max] = tanl_cut(e);
    tables.cuts[e] = {uint32_t(kCurvatureCuts[e].rinv_max), uint32_t(kCurvatureCuts[e].z0_max),
                      uint32_t(tanl_min & 0xFFF), uint32_t(tanl_max & 0xFFF)};
  }
  return tables;
}

std::vector<std::pair<uint32_t, uint32_t>> table_writes(const TableBank& tables, int engines) {
  std::vector<std::pair<uint32_t, uint32_t>> writes;

  // one broadcast write per entry reaches all six taggers
  for (uint32_t i = 0; i < 256; i++) writes.emplace_back(0x170000 + 4 * i, tables.layer_pair[i]);
  for (uint32_t i = 0; i < 1024; i++) writes.emplace_back(0x171000 + 4 * i, tables.region[i] & 7u);

  for (int e = 0; e < engines; e++) {
    const uint32_t base = 0x200000 + 0x10000 * static_cast<uint32_t>(e);
    for (uint32_t i = 0; i < 128; i++) writes.emplace_back(base + 4 * i, tables.window.at(e)[i]);
    for (uint32_t i = 0; i < 128; i++)
      writes.emplace_back(base + 0x1000 + 4 * i, tables.invdr.at(e)[i] & 0x3FFFF);
    for (uint32_t i = 0; i < 4; i++) writes.emplace_back(base + 0x2000 + 4 * i, tables.cuts.at(e)[i]);
  }
  return writes;
}

}  // namespace l1tt
