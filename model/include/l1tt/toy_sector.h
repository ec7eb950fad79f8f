// Toy tracker sector shared by the generator and the default tables
#pragma once

#include <algorithm>
#include <cmath>

#include "l1tt/model.h"

namespace l1tt::toy {

constexpr double kPi = 3.14159265358979323846;
constexpr double kPhiUnit = kPi / 6 / 4096;  // rad per phi code
constexpr double kField = 3.8;               // T
constexpr double kBarrelHalfLength = 120;    // cm
constexpr double kDiskInnerRadius = 20;      // cm
constexpr double kDiskOuterRadius = 110;     // cm
constexpr double kBeamSpotSigma = 5;         // cm, z0
constexpr double kZ0Cut = 15;                // cm
constexpr double kPtCut = 2;                 // GeV
constexpr double kPtMin = 1.5;               // GeV, lower end of the spectrum
constexpr double kEtaMin = -1.0, kEtaMax = 2.4;

// The modules report the local curvature: bend = -q * 12 GeV / pT before
// smearing, the same at every layer, so 2 GeV gives a bend of 6.
constexpr double kBendScale = 12;   // GeV
constexpr double kBendSmear = 0.35;  // codes, rms

inline bool is_barrel(int layer) { return layer < kBarrelLayers; }

// radius of curvature in cm for pT in GeV
inline double curvature_radius(double pt) { return pt / (0.003 * kField); }

// dphi/dr in phi codes per cm of a track with (unsmeared) bend code b
constexpr double kPhiSlopePerBend = 0.003 * kField / (2 * kBendScale) / kPhiUnit;

struct Crossing {
  bool hit = false;
  double phi = 0, r = 0, z = 0;  // phi in rad, sector-local
};

// Helix from the beam line. phi0 in rad, cot_theta = sinh(eta).
inline Crossing cross_layer(double pt, int charge, double phi0, double z0, double cot_theta,
                            int layer) {
  Crossing c;
  const double radius = curvature_radius(pt);
  if (is_barrel(layer)) {
    double r = kBarrelRadius[layer];
    if (r >= 2 * radius) return c;
    double turn = std::asin(r / (2 * radius));  // half the turning angle
    double z = z0 + 2 * radius * turn * cot_theta;
    if (std::fabs(z) > kBarrelHalfLength) return c;
    c = {true, phi0 - charge * turn, r, z};
  } else {
    double z = kDiskZ[layer - kBarrelLayers];
    if (cot_theta <= 0) return c;
    double arc = (z - z0) / cot_theta;  // transverse path length
    if (arc <= 0 || arc >= kPi * radius) return c;
    double r = 2 * radius * std::sin(arc / (2 * radius));
    if (r < kDiskInnerRadius || r > kDiskOuterRadius) return c;
    c = {true, phi0 - charge * arc / (2 * radius), r, z};
  }
  return c;
}

// Range of tan(lambda) and of r2 - r1 over which tracks with |z0| <= 15 cm
// cross both layers of an engine (straight lines in r-z)
struct PairReach {
  double tanl_min, tanl_max, dr_min, dr_max;
};

inline PairReach pair_reach(int engine) {
  const LayerPair pair = kEngineLayers[engine];
  auto tanl_range = [](int layer, double& low, double& high) {
    if (is_barrel(layer)) {
      high = (kBarrelHalfLength + kZ0Cut) / kBarrelRadius[layer];
      low = -high;
    } else {
      double z = kDiskZ[layer - kBarrelLayers];
      low = (z - kZ0Cut) / kDiskOuterRadius;
      high = (z + kZ0Cut) / kDiskInnerRadius;
    }
  };
  double inner_low, inner_high, outer_low, outer_high;
  tanl_range(pair.inner, inner_low, inner_high);
  tanl_range(pair.outer, outer_low, outer_high);
  PairReach reach{std::max(inner_low, outer_low), std::min(inner_high, outer_high), 0, 0};

  auto radius_range = [&](int layer, double& low, double& high) {
    if (is_barrel(layer)) {
      low = high = kBarrelRadius[layer];
    } else {
      double z = kDiskZ[layer - kBarrelLayers];
      low = std::max(kDiskInnerRadius, (z - kZ0Cut) / reach.tanl_max);
      high = std::min(kDiskOuterRadius, (z + kZ0Cut) / reach.tanl_min);
    }
  };
  if (!is_barrel(pair.inner)) {
    double dz = kDiskZ[pair.outer - kBarrelLayers] - kDiskZ[pair.inner - kBarrelLayers];
    reach.dr_min = dz / reach.tanl_max;
    reach.dr_max = dz / reach.tanl_min;
  } else {
    double inner_low, inner_high, outer_low, outer_high;
    radius_range(pair.inner, inner_low, inner_high);
    radius_range(pair.outer, outer_low, outer_high);
    reach.dr_min = std::max(0.0, outer_low - inner_high);
    reach.dr_max = outer_high - inner_low;
  }
  return reach;
}

// link of a stub: layer group (L1-L3, L4-L6, disks) and phi half of the sector
inline int link_of(int layer, int phi_code) {
  int group = layer < 3 ? 0 : layer < kBarrelLayers ? 1 : 2;
  return 2 * group + (phi_code >> 11);
}

// link of a stub when every link carries one sixth of the sector in phi
inline int link_of_phi(int phi_code) { return phi_code * kLinks >> 12; }

// lowest phi code of sixth l, and kLinks gives 4096
inline int phi_sixth_start(int link) { return (link * 4096 + kLinks - 1) / kLinks; }

}  // namespace l1tt::toy
