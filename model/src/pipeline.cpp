// Tagger, crossbar ports, seed engines and mergers for one event
#include "l1tt/model.h"

#include <algorithm>
#include <cstdlib>
#include <deque>

namespace l1tt {

namespace {

constexpr uint64_t kMask36 = (uint64_t{1} << 36) - 1;

int sign_extend(int64_t value, int bits) {
  int64_t mask = (int64_t{1} << bits) - 1;
  int64_t sign = int64_t{1} << (bits - 1);
  return static_cast<int>(((value & mask) ^ sign) - sign);
}

int saturate(int64_t value, int bits) {
  int64_t high = (int64_t{1} << (bits - 1)) - 1;
  return static_cast<int>(std::clamp(value, -high - 1, high));
}

// arithmetic shift right, written out so it does not rest on the compiler
int64_t shift_right(int64_t value, int bits) {
  int64_t divisor = int64_t{1} << bits;
  int64_t quotient = value / divisor;
  if (value % divisor != 0 && value < 0) quotient--;
  return quotient;
}

// copy of slot s arrives in step s-1, one entry per tagger
using Arrivals = std::array<std::array<uint64_t, kLinks>, kPortSteps>;
using ArrivalValid = std::array<std::array<bool, kLinks>, kPortSteps>;

void run_port(const Arrivals& copy, const ArrivalValid& valid, int queue_depth, int queues,
              std::vector<uint64_t>& store, uint32_t& accepted, uint32_t& truncated) {
  std::array<std::deque<uint64_t>, kLinks> queue;
  int rr = 0;

  for (int step = 0; step < kPortSteps; step++) {
    // arbitration
    for (int k = 0; k < queues; k++) {
      int q = (rr + k) % queues;
      if (queue[q].empty()) continue;
      uint64_t taken = queue[q].front();
      queue[q].pop_front();
      rr = (q + 1) % queues;
      if (static_cast<int>(store.size()) < kStoreDepth) {
        store.push_back(taken);
        accepted++;
      } else {
        truncated++;
      }
      break;
    }

    // arrivals
    for (int t = 0; t < kLinks; t++) {
      if (!valid[step][t]) continue;
      int q = t * queues / kLinks;
      if (static_cast<int>(queue[q].size()) < queue_depth)
        queue[q].push_back(copy[step][t]);
      else
        truncated++;
    }
  }

  // window end
  for (const auto& q : queue) truncated += static_cast<uint32_t>(q.size());
}

struct EngineFlags {
  bool copy = false, pair = false, seed = false;
};

EngineFlags run_engine(int engine, const TableBank& tables, const std::vector<uint64_t>& inner,
                       const std::vector<uint64_t>& outer, EventCounts& counts,
                       std::vector<uint64_t>& buffer) {
  const auto& window = tables.window.at(engine);
  const auto& invdr = tables.invdr.at(engine);
  const auto& cuts = tables.cuts.at(engine);

  // window of each inner copy
  struct InnerWindow {
    int region_mask, bend_low, bend_high;
  };
  std::vector<InnerWindow> inner_window;
  for (uint64_t copy : inner) {
    int entry = window[(copy_region(copy) << 4) | static_cast<int>(copy & 0xF)];
    inner_window.push_back({entry & 0xFF, sign_extend(entry >> 8, 4), sign_extend(entry >> 12, 4)});
  }

  // pair finder
  std::vector<std::pair<int, int>> pairs;  // inner, outer
  uint32_t hits = 0;
  int next = 0, current = 0;
  const int outer_count = static_cast<int>(outer.size());

  for (int step = 0; step < kFinderSteps; step++) {
    for (int calculator = 0; calculator < 2 && hits != 0; calculator++) {
      int i = __builtin_ctz(hits);
      hits &= hits - 1;
      pairs.emplace_back(i, current);
    }

    if (hits == 0 && next < outer_count) {
      int region = copy_region(outer[next]);
      int bend = stub_bend(outer[next]);
      for (size_t i = 0; i < inner.size(); i++) {
        const auto& w = inner_window[i];
        if (((w.region_mask >> region) & 1) && w.bend_low <= bend && bend <= w.bend_high)
          hits |= uint32_t{1} << i;
      }
      current = next;
      next++;
    }
  }

  counts.pairs[engine] = static_cast<uint32_t>(pairs.size());
  counts.pairs_truncated[engine] = static_cast<uint32_t>(__builtin_popcount(hits));
  counts.outer_untested[engine] = static_cast<uint32_t>(outer_count - next);

  // calculators and seed buffer
  for (auto [i, o] : pairs) {
    SeedParameters seed = calculate_seed(inner[i], outer[o], invdr, cuts);
    if (!seed.pass) continue;
    if (static_cast<int>(buffer.size()) < kSeedBuffer)
      buffer.push_back(make_seed(engine, inner[i], outer[o], seed));
    else
      counts.seeds_truncated[engine]++;
  }
  counts.seeds[engine] = static_cast<uint32_t>(buffer.size());

  EngineFlags flags;
  flags.copy = counts.port_truncated[2 * engine] + counts.port_truncated[2 * engine + 1] > 0;
  flags.pair = counts.pairs_truncated[engine] + counts.outer_untested[engine] > 0;
  flags.seed = counts.seeds_truncated[engine] > 0;
  return flags;
}

}  // namespace

uint64_t make_stub(int layer, int phi, int r, int z, int bend) {
  return (uint64_t(layer & 0xF) << 32) | (uint64_t(phi & 0xFFF) << 20) |
         (uint64_t(r & 0x7F) << 13) | (uint64_t(z & 0x1FF) << 4) | uint64_t(bend & 0xF);
}

uint64_t make_copy(uint64_t stub, int link, int slot, int region) {
  return (uint64_t(region & 7) << 39) | (uint64_t(link & 7) << 36) | (uint64_t(slot & 0xF) << 32) |
         (stub & 0xFFFFFFFFu);
}

int rz_bin(uint64_t stub) {
  if (stub_layer(stub) < kBarrelLayers) return static_cast<int>((stub >> 9) & 0xF);
  return static_cast<int>((stub >> 16) & 0xF);
}

SeedParameters calculate_seed(uint64_t inner_copy, uint64_t outer_copy,
                              const std::array<uint32_t, 128>& invdr,
                              const std::array<uint32_t, 4>& cuts) {
  const int64_t phi1 = stub_phi(inner_copy), r1 = stub_r(inner_copy), z1 = stub_z(inner_copy);
  const int64_t phi2 = stub_phi(outer_copy), r2 = stub_r(outer_copy), z2 = stub_z(outer_copy);
  SeedParameters seed;

  // curvature and phi0
  int64_t dphi = sign_extend(phi2 - phi1, 12);
  int64_t inv = invdr[(r2 - r1) & 0x7F] & 0x3FFFF;
  int64_t p1 = dphi * inv;
  seed.rinv = saturate(shift_right(p1, 10), 12);
  int64_t p2 = r1 * seed.rinv;
  seed.phi0 = static_cast<int>((phi1 - shift_right(p2, 6)) & 0xFFF);

  // tan(lambda) and z0
  int64_t dz = z2 - z1;
  int64_t p3 = dz * inv;
  seed.tanl = saturate(shift_right(p3, 9), 12);
  int64_t p4 = r1 * seed.tanl;
  seed.z0 = saturate(z1 - shift_right(p4, 7), 10);

  // cuts
  int rinv_max = static_cast<int>(cuts[0] & 0xFFF);
  int z0_max = static_cast<int>(cuts[1] & 0x3FF);
  int tanl_min = sign_extend(cuts[2], 12);
  int tanl_max = sign_extend(cuts[3], 12);
  seed.pass = std::abs(seed.rinv) <= rinv_max && std::abs(seed.z0) <= z0_max &&
              tanl_min <= seed.tanl && seed.tanl <= tanl_max;
  return seed;
}

uint64_t make_seed(int engine, uint64_t inner_copy, uint64_t outer_copy,
                   const SeedParameters& seed) {
  return (uint64_t(engine & 0xF) << 60) | (uint64_t(copy_link(inner_copy)) << 57) |
         (uint64_t(copy_slot(inner_copy)) << 53) | (uint64_t(copy_link(outer_copy)) << 50) |
         (uint64_t(copy_slot(outer_copy)) << 46) | (uint64_t(seed.rinv & 0xFFF) << 34) |
         (uint64_t(seed.phi0 & 0xFFF) << 22) | (uint64_t(seed.z0 & 0x3FF) << 12) |
         uint64_t(seed.tanl & 0xFFF);
}

EventResult process_event(const Config& config, const TableBank& tables, int bank,
                          uint16_t event, const std::array<InputFrame, kLinks>& inputs,
                          uint8_t released_mask, uint16_t link_status) {
  EventResult result;
  EventCounts& counts = result.counts;
  const int engines = std::clamp(config.engines, 0, kMaxEngines);
  const int ports = 2 * engines;

  // taggers
  std::vector<Arrivals> copy(ports);
  std::vector<ArrivalValid> valid(ports);
  for (auto& v : valid)
    for (auto& step : v) step.fill(false);

  for (int link = 0; link < kLinks; link++) {
    const uint64_t header = inputs[link].slot[0];
    bool released = (released_mask >> link) & 1;
    bool data = ((header >> 26) & 3) == kData;
    if (!released || !data) continue;

    int count = static_cast<int>((header >> 10) & 0xF);
    counts.stubs_released[link] = count;
    for (int slot = 1; slot <= count; slot++) {
      uint64_t stub = inputs[link].slot[slot] & kMask36;
      int layer = stub_layer(stub);
      uint32_t mask = tables.layer_pair[(layer << 4) | rz_bin(stub)];
      int region = tables.region[(layer << 6) | (stub_phi(stub) >> 6)] & 7;
      uint64_t word = make_copy(stub, link, slot, region);
      const int step = config.port_queues == kLinks ? slot - 1 : 2 * (slot - 1) + (link & 1);
      for (int port = 0; port < ports; port++) {
        if (!((mask >> port) & 1)) continue;
        copy[port][step][link] = word;
        valid[port][step][link] = true;
      }
    }
  }

  // crossbar ports
  for (int port = 0; port < ports; port++)
    run_port(copy[port], valid[port], config.queue_depth, config.port_queues, result.port_store[port],
             counts.port_accepted[port], counts.port_truncated[port]);

  // seed engines
  std::vector<EngineFlags> flags(engines);
  for (int e = 0; e < engines; e++)
    flags[e] = run_engine(e, tables, result.port_store[2 * e], result.port_store[2 * e + 1],
                          counts, result.seed_buffer[e]);

  // mergers
  for (int m = 0; m < kMergers; m++) {
    const int first = config.merger_first_engine(m);
    const int group = std::max(0, std::min(config.merger_engines(m), engines - first));
    auto& frame = result.frame[m];
    std::vector<size_t> taken(group, 0);
    int count = 0;

    if (group > 0) {
      int pointer = event % group;
      for (int step = 0; step < kSeedBuffer; step++) {
        bool found = false;
        for (int k = 0; k < group && !found; k++) {
          int g = (pointer + k) % group;
          const auto& buffer = result.seed_buffer[first + g];
          if (taken[g] >= buffer.size()) continue;
          frame[1 + count++] = buffer[taken[g]++];
          pointer = (g + 1) % group;
          found = true;
        }
        if (!found) break;
      }
    }

    uint32_t left = 0;
    EngineFlags any;
    for (int g = 0; g < group; g++) {
      left += static_cast<uint32_t>(result.seed_buffer[first + g].size() - taken[g]);
      any.copy |= flags[first + g].copy;
      any.pair |= flags[first + g].pair;
      any.seed |= flags[first + g].seed;
    }
    counts.merger_sent[m] = count;
    counts.merger_truncated[m] = left;

    frame[0] = (uint64_t{0xBC} << 56) | (uint64_t{kData} << 54) |
               (uint64_t{event & 0xFFFu} << 42) | (uint64_t(count) << 38) |
               (uint64_t{link_status & 0xFFFu} << 26) | (uint64_t{any.copy} << 25) |
               (uint64_t{any.pair} << 24) | (uint64_t{any.seed} << 23) |
               (uint64_t{left > 0} << 22) | (uint64_t(bank & 1) << 21);
    frame[0] |= crc16_frame(frame);
  }

  return result;
}

}  // namespace l1tt
