// Event generator for the toy tracker sector
#include <algorithm>
#include <cmath>
#include <random>

#include "l1tt/model.h"
#include "l1tt/toy_sector.h"

namespace l1tt {

using namespace toy;

namespace {

// A track leaves 4.75 stubs in the sector on average, 0.79 per link, and noise
// makes up the rest of each occupancy. The distributions are written out here
// because those of <random> differ between standard libraries, and the frames
// must follow from the seed alone.
constexpr double kTrackStubsPerLink = 0.79;

struct OccupancyPlan {
  double tracks;      // mean per event
  double noise;       // mean per link and event
  bool fill;          // every link exactly 15
};

OccupancyPlan plan_of(Occupancy occupancy) {
  switch (occupancy) {
    case Occupancy::kNominal: return {2, 4 - 2 * kTrackStubsPerLink, false};
    case Occupancy::kHigh: return {5, 10 - 5 * kTrackStubsPerLink, false};
    case Occupancy::kFull: return {5, 0, true};
  }
  return {2, 4 - 2 * kTrackStubsPerLink, false};
}

}  // namespace

struct Generator::State {
  std::mt19937_64 engine;
  OccupancyPlan plan;
  LinkMap link_map = LinkMap::kLayers;
  GeneratorStats stats;

  double uniform() { return static_cast<double>(engine() >> 11) * 0x1.0p-53; }

  int uniform_int(int low, int high) {
    return low + static_cast<int>(uniform() * (high - low + 1));
  }

  double gauss() {
    double u = 1.0 - uniform();
    double v = uniform();
    return std::sqrt(-2.0 * std::log(u)) * std::cos(2 * kPi * v);
  }

  int poisson(double mean) {
    double limit = std::exp(-mean), product = uniform();
    int n = 0;
    while (product > limit) {
      product *= uniform();
      n++;
    }
    return n;
  }
};

Generator::Generator(uint64_t seed, Occupancy occupancy, int /*engines*/, LinkMap link_map)
    : state_(std::make_shared<State>()) {
  state_->engine.seed(seed);
  state_->plan = plan_of(occupancy);
  state_->link_map = link_map;
}

GeneratorStats Generator::stats() const { return state_->stats; }

GeneratedEvent Generator::next() {
  State& s = *state_;
  GeneratedEvent event;

  // candidate stub: word, owning track (-1 for noise) and layer
  struct Candidate {
    uint64_t stub;
    int track, layer;
  };
  std::array<std::vector<Candidate>, kLinks> candidates;

  // tracks
  int tracks = s.poisson(s.plan.tracks);
  for (int t = 0; t < tracks; t++) {
    Track track;
    track.pt = kPtMin / (1.0 - s.uniform());
    track.charge = s.uniform() < 0.5 ? -1 : 1;
    track.phi0 = s.uniform() * kPi / 6;
    track.z0 = kBeamSpotSigma * s.gauss();
    track.eta = kEtaMin + (kEtaMax - kEtaMin) * s.uniform();
    event.tracks.push_back(track);

    double bend_true = -track.charge * kBendScale / track.pt;
    for (int layer = 0; layer < kLayers; layer++) {
      double smear = kBendSmear * s.gauss();
      Crossing c = cross_layer(track.pt, track.charge, track.phi0, track.z0,
                               std::sinh(track.eta), layer);
      if (!c.hit) continue;
      double phi = std::floor(c.phi / kPhiUnit);
      if (phi < 0 || phi > 4095) continue;
      int bend = std::clamp(static_cast<int>(std::lround(bend_true + smear)), -8, 7);
      uint64_t stub = make_stub(layer, static_cast<int>(phi), static_cast<int>(std::lround(c.r)),
                                static_cast<int>(std::lround(c.z)), bend);
      int link = s.link_map == LinkMap::kPhi ? link_of_phi(static_cast<int>(phi))
                                             : link_of(layer, static_cast<int>(phi));
      candidates[link].push_back({stub, t, layer});
      s.stats.track_stubs++;
    }
  }

  // noise, drawn over the layers and phi range of its link
  for (int link = 0; link < kLinks; link++) {
    int group = link / 2, half = link % 2;
    int noise = s.plan.fill ? std::max(0, 15 - static_cast<int>(candidates[link].size()))
                            : s.poisson(s.plan.noise);
    for (int k = 0; k < noise; k++) {
      int layer, phi;
      if (s.link_map == LinkMap::kPhi) {
        layer = s.uniform_int(0, kLayers - 1);
        phi = s.uniform_int(phi_sixth_start(link), phi_sixth_start(link + 1) - 1);
      } else {
        layer = group == 2 ? kBarrelLayers + s.uniform_int(0, 4) : 3 * group + s.uniform_int(0, 2);
        phi = 2048 * half + s.uniform_int(0, 2047);
      }
      int r, z;
      if (is_barrel(layer)) {
        r = static_cast<int>(kBarrelRadius[layer]);
        z = s.uniform_int(-static_cast<int>(kBarrelHalfLength), static_cast<int>(kBarrelHalfLength));
      } else {
        r = s.uniform_int(static_cast<int>(kDiskInnerRadius), static_cast<int>(kDiskOuterRadius));
        z = static_cast<int>(kDiskZ[layer - kBarrelLayers]);
      }
      candidates[link].push_back({make_stub(layer, phi, r, z, s.uniform_int(-8, 7)), -1, layer});
      s.stats.noise_stubs++;
    }
  }

  // slot order, at most 15 per link
  event.track_stub_link.assign(tracks, {});
  event.track_stub_slot.assign(tracks, {});
  for (int t = 0; t < tracks; t++) {
    event.track_stub_link[t].fill(-1);
    event.track_stub_slot[t].fill(-1);
  }
  for (int link = 0; link < kLinks; link++) {
    auto& list = candidates[link];
    for (int i = static_cast<int>(list.size()) - 1; i > 0; i--)
      std::swap(list[i], list[s.uniform_int(0, i)]);

    for (size_t i = 0; i < list.size(); i++) {
      const Candidate& c = list[i];
      if (i >= static_cast<size_t>(kSlots - 1)) {
        (c.track < 0 ? s.stats.noise_stubs_dropped : s.stats.track_stubs_dropped)++;
        continue;
      }
      event.stubs[link].push_back(c.stub);
      if (c.track >= 0) {
        event.track_stub_link[c.track][c.layer] = link;
        event.track_stub_slot[c.track][c.layer] = static_cast<int>(i) + 1;
      }
    }
    s.stats.stubs_sent += event.stubs[link].size();
  }

  s.stats.events++;
  s.stats.tracks += tracks;
  return event;
}

}  // namespace l1tt
