// Event generator and default tables
#include <cmath>
#include <cstdlib>

#include "checks.h"

using check::Report;

namespace {

constexpr int kRadius[6] = {25, 38, 52, 68, 88, 108};
constexpr int kDiskZ[5] = {130, 155, 185, 220, 255};

// A stub lies on its layer: a barrel stub within 2 cm of the layer radius, a disk
// stub within 2 cm of the disk's z.
std::string stub_problem(uint64_t word) {
  if (word >> 36) return "bits above 35";
  const int layer = static_cast<int>(word >> 32);
  const int r = static_cast<int>((word >> 13) & 0x7F);
  const int z = check::stub_z(word);
  if (layer > 10) return "layer " + std::to_string(layer);
  if (layer < 6 && std::abs(r - kRadius[layer]) > 2)
    return "L" + std::to_string(layer + 1) + " stub at r " + std::to_string(r);
  if (layer >= 6 && std::abs(z - kDiskZ[layer - 6]) > 2)
    return "D" + std::to_string(layer - 5) + " stub at z " + std::to_string(z);
  return "";
}

void occupancy(Report& report, const std::string& name, l1tt::Occupancy level, double mean, double tolerance) {
  l1tt::Generator generator(11, level);
  const int events = 400;
  int over = 0;
  int full = 0;
  long stubs = 0;
  std::string first_bad;
  int bad = 0;
  for (int n = 0; n < events; ++n) {
    const l1tt::GeneratedEvent event = generator.next();
    for (int link = 0; link < 6; ++link) {
      const int count = static_cast<int>(event.stubs[link].size());
      stubs += count;
      over += count > 15;
      full += count == 15;
      for (uint64_t word : event.stubs[link]) {
        const std::string problem = stub_problem(word);
        if (!problem.empty()) {
          if (first_bad.empty()) first_bad = problem;
          ++bad;
        }
      }
    }
  }
  const double average = static_cast<double>(stubs) / (6.0 * events);
  report.equal(name + ": links over 15 stubs", over, 0);
  if (level == l1tt::Occupancy::kFull) {
    report.equal(name + ": links with exactly 15 stubs", full, 6 * events);
  } else {
    char text[96];
    std::snprintf(text, sizeof text, "average %.3f stubs per link, expected %.1f +- %.1f", average, mean,
                  tolerance);
    report.expect(std::fabs(average - mean) <= tolerance, name + ": average occupancy", text);
  }
  report.expect(bad == 0, name + ": every stub on a valid layer and at its r or z",
                std::to_string(bad) + " bad, first: " + first_bad);
}

void track_references(Report& report) {
  // A track's (link, slot) points at a frame slot 1..count holding a stub of that layer.
  l1tt::Generator generator(5, l1tt::Occupancy::kHigh);
  int references = 0;
  int wrong = 0;
  std::string first;
  for (int n = 0; n < 100; ++n) {
    const l1tt::GeneratedEvent event = generator.next();
    const size_t tracks = event.tracks.size();
    if (event.track_stub_link.size() != tracks || event.track_stub_slot.size() != tracks) {
      ++wrong;
      if (first.empty()) first = "track and stub lists differ in size";
      continue;
    }
    for (size_t t = 0; t < tracks; ++t) {
      for (int layer = 0; layer < 11; ++layer) {
        const int link = event.track_stub_link[t][layer];
        const int slot = event.track_stub_slot[t][layer];
        if (link < 0 && slot < 0) continue;
        ++references;
        const bool in_range = link >= 0 && link < 6 && slot >= 1 &&
                              slot <= static_cast<int>(event.stubs[link].size());
        if (!in_range || static_cast<int>(event.stubs[link][slot - 1] >> 32) != layer) {
          ++wrong;
          if (first.empty())
            first = "event " + std::to_string(n) + " track " + std::to_string(t) + " layer " +
                    std::to_string(layer) + " at link " + std::to_string(link) + " slot " + std::to_string(slot);
        }
      }
    }
  }
  report.expect(references > 0, "tracks have stubs", std::to_string(references) + " references");
  report.expect(wrong == 0, "track stub references", std::to_string(wrong) + " wrong, first: " + first);
}

void phi_link_map(Report& report, const std::string& name, l1tt::Occupancy level) {
  // Link l carries stubs of phi sixth l only, of every layer, and at full
  // occupancy still exactly 15 of them.
  l1tt::Generator generator(7, level, 12, l1tt::LinkMap::kPhi);
  const int events = 200;
  int outside = 0;
  int full = 0;
  int over = 0;
  std::string first;
  std::array<uint32_t, 6> layers{};
  for (int n = 0; n < events; ++n) {
    const l1tt::GeneratedEvent event = generator.next();
    for (int link = 0; link < 6; ++link) {
      const int count = static_cast<int>(event.stubs[link].size());
      full += count == 15;
      over += count > 15;
      for (uint64_t word : event.stubs[link]) {
        const int phi = static_cast<int>((word >> 20) & 0xFFF);
        layers[link] |= 1u << (word >> 32);
        if (phi * 6 / 4096 != link) {
          ++outside;
          if (first.empty()) first = "phi " + std::to_string(phi) + " on link " + std::to_string(link);
        }
      }
    }
  }
  report.expect(outside == 0, name + ": every stub in its link's phi sixth",
                std::to_string(outside) + " outside, first: " + first);
  report.equal(name + ": links over 15 stubs", over, 0);
  if (level == l1tt::Occupancy::kFull) report.equal(name + ": links with exactly 15 stubs", full, 6 * events);
  for (int link = 0; link < 6; ++link)
    report.equal_hex(name + ": layers seen on link " + std::to_string(link), layers[link], 0x7FF);
}

bool same_event(const l1tt::GeneratedEvent& a, const l1tt::GeneratedEvent& b) {
  if (a.stubs != b.stubs || a.tracks.size() != b.tracks.size()) return false;
  if (a.track_stub_link != b.track_stub_link || a.track_stub_slot != b.track_stub_slot) return false;
  for (size_t t = 0; t < a.tracks.size(); ++t) {
    const l1tt::Track& x = a.tracks[t];
    const l1tt::Track& y = b.tracks[t];
    if (x.pt != y.pt || x.phi0 != y.phi0 || x.z0 != y.z0 || x.eta != y.eta || x.charge != y.charge) return false;
  }
  return true;
}

void determinism(Report& report) {
  l1tt::Generator first(42, l1tt::Occupancy::kHigh);
  l1tt::Generator second(42, l1tt::Occupancy::kHigh);
  l1tt::Generator other(43, l1tt::Occupancy::kHigh);
  int same = 0;
  int differs = 0;
  for (int n = 0; n < 20; ++n) {
    const auto a = first.next();
    const auto b = second.next();
    const auto c = other.next();
    same += same_event(a, b);
    differs += !same_event(a, c);
  }
  report.equal("seed 42 twice gives the same 20 events", same, 20);
  report.expect(differs > 0, "seed 43 gives other events", std::to_string(differs) + " of 20 differ");
}

void default_tables(Report& report) {
  // ports of each layer from the seeding-layer pairs:
  //   0 L1-L2  1 L3-L4  2 L5-L6  3 D1-D2  4 D3-D4   5 L1-D1
  //   6 L2-L3  7 L4-L5  8 L1-L3  9 D2-D3  10 D4-D5  11 L2-D1
  auto in = [](int e) { return 1u << (2 * e); };
  auto out = [](int e) { return 1u << (2 * e + 1); };
  const uint32_t ports[11] = {
      in(0) | in(5) | in(8),     // L1
      out(0) | in(6) | in(11),   // L2
      in(1) | out(6) | out(8),   // L3
      out(1) | in(7),            // L4
      in(2) | out(7),            // L5
      out(2),                    // L6
      in(3) | out(5) | out(11),  // D1
      out(3) | in(9),            // D2
      in(4) | out(9),            // D3
      out(4) | in(10),           // D4
      out(10),                   // D5
  };
  const l1tt::TableBank bank = l1tt::default_tables(12);
  for (int layer = 0; layer < 11; ++layer) {
    uint32_t all = 0;
    for (int bin = 0; bin < 16; ++bin) all |= bank.layer_pair[layer * 16 + bin];
    report.equal_hex("default layer pair table, ports of layer " + std::to_string(layer), all, ports[layer]);
  }
  uint32_t unused = 0;
  for (int index = 11 * 16; index < 256; ++index) unused |= bank.layer_pair[index];
  report.equal_hex("default layer pair table, layers 11 to 15 empty", unused, 0);
  report.equal("default tables: window tables", static_cast<int64_t>(bank.window.size()), 12);
  report.equal("default tables: inverse dr tables", static_cast<int64_t>(bank.invdr.size()), 12);
  report.equal("default tables: cut tables", static_cast<int64_t>(bank.cuts.size()), 12);

  // nominal inverse at the radius step of each barrel pair, round(65536/dr)
  const int pairs[6][2] = {{0, 1}, {1, 2}, {2, 3}, {3, 4}, {4, 5}, {0, 2}};
  for (int e = 0; e < 6 && e < static_cast<int>(bank.invdr.size()); ++e) {
    const int dr = kRadius[pairs[e][1]] - kRadius[pairs[e][0]];
    const uint32_t nominal = static_cast<uint32_t>(std::lround(65536.0 / dr));
    report.equal("default inverse dr of engine " + std::to_string(e) + " at dr " + std::to_string(dr),
                 bank.invdr[e][dr] & 0x3FFFF, nominal);
  }
}

void default_tables_13(Report& report) {
  // Engine 12 is D3-D5: D3 (layer 8) adds inner port 24 and D5 (layer 10) outer port 25.
  const l1tt::TableBank bank = l1tt::default_tables(13);
  const l1tt::TableBank twelve = l1tt::default_tables(12);
  for (int layer = 0; layer < 11; ++layer) {
    uint32_t all = 0, rest = 0;
    for (int bin = 0; bin < 16; ++bin) {
      all |= bank.layer_pair[layer * 16 + bin];
      rest |= bank.layer_pair[layer * 16 + bin] ^ twelve.layer_pair[layer * 16 + bin];
    }
    const uint32_t added = layer == 8 ? 1u << 24 : layer == 10 ? 1u << 25 : 0;
    report.equal_hex("13 engines: ports added to layer " + std::to_string(layer), rest, added);
    report.equal_hex("13 engines: no port above 25 in layer " + std::to_string(layer), all >> 26, 0);
  }
  report.equal("13 engines: window tables", static_cast<int64_t>(bank.window.size()), 13);
  report.equal("13 engines: inverse dr tables", static_cast<int64_t>(bank.invdr.size()), 13);
  report.equal("13 engines: cut tables", static_cast<int64_t>(bank.cuts.size()), 13);
  int changed = 0;
  for (int e = 0; e < 12; ++e)
    changed += bank.window[e] != twelve.window[e] || bank.invdr[e] != twelve.invdr[e] || bank.cuts[e] != twelve.cuts[e];
  report.equal("13 engines: engines 0 to 11 as with twelve", changed, 0);
  if (bank.cuts.size() < 13 || bank.window.size() < 13 || bank.invdr.size() < 13) return;

  // D3-D5 reaches tan(lambda) from (255 - 15) / 110 = 2.18 to (185 + 15) / 20 = 10, so
  // dr runs from 70 / 10 = 7 to 70 / 2.18 = 32.1 cm. Widened by 1 cm of r over dr:
  // floor(128 * (2.18 - 2.18 / 32.1)) = 270 and floor(128 * (10 + 10 / 7)) + 1 = 1463.
  const uint32_t cuts[4] = {1550, 30, 270, 1463};
  for (int i = 0; i < 4; ++i)
    report.equal("13 engines: engine 12 cut " + std::to_string(i), bank.cuts[12][i], cuts[i]);
  for (int dr : {7, 32})
    report.equal("13 engines: engine 12 inverse dr at " + std::to_string(dr), bank.invdr[12][dr],
                 std::lround(65536.0 / dr));

  // Region 3, bend 0: regions 2 to 4, bends -1 to 1. Region 0, bend 7: over 32 cm
  // the bend reaches 1,026 phi codes, so regions 0 to 3, bends 6 and 7.
  report.equal_hex("13 engines: engine 12 window, region 3 bend 0", bank.window[12][3 << 4], 0x1F1C);
  report.equal_hex("13 engines: engine 12 window, region 0 bend 7", bank.window[12][7], 0x760F);
}

// A straight track at tan(lambda) 4 from z0 = 0 crosses D3 at r 46 and D5 at r 64.
// With thirteen engines its stubs reach ports 24 and 25 and engine 12 seeds it in
// frame 1. With twelve engines the same tables copy nothing past port 23, as the
// twelve-engine RTL masks bits 24 and 25.
void engine12_ports(Report& report) {
  const uint64_t d3 = check::stub(8, 1000, 46, 185, 0);
  const uint64_t d5 = check::stub(10, 1000, 64, 255, 0);
  for (int engines : {13, 12}) {
    const std::string name = std::to_string(engines) + " engines, 13-engine tables: ";
    check::Event event;
    event.tables = l1tt::default_tables(13);
    event.config = check::config_of(engines);
    event.stubs[4] = {d3};
    event.stubs[5] = {d5};
    event.number = 0x2A5;
    const auto result = event.run();
    const bool thirteen = engines == 13;
    report.equal(name + "port 24 accepted", result.counts.port_accepted[24], thirteen);
    report.equal(name + "port 25 accepted", result.counts.port_accepted[25], thirteen);
    report.equal(name + "engine 12 seeds", result.counts.seeds[12], thirteen);
    if (thirteen && result.port_store[24].size() == 1 && result.port_store[25].size() == 1) {
      report.equal_hex(name + "port 24 copy", result.port_store[24][0], check::copy(d3, 4, 1, 1));
      report.equal_hex(name + "port 25 copy", result.port_store[25][0], check::copy(d5, 5, 1, 1));
    }
    int engine12 = 0;
    const int count = static_cast<int>((result.frame[1][0] >> 38) & 0xF);
    for (int w = 1; w <= count && w < 12; ++w) {
      const uint64_t seed = result.frame[1][w];
      engine12 += (seed >> 60) == 12 && ((seed >> 57) & 7) == 4 && ((seed >> 53) & 0xF) == 1 &&
                  ((seed >> 50) & 7) == 5 && ((seed >> 46) & 0xF) == 1;
    }
    report.equal(name + "engine 12 seed of link 4 slot 1 and link 5 slot 1 in frame 1", engine12, thirteen);
  }
}

void generated_through_pipeline(Report& report, int engines) {
  // Counter relations that hold for any event:
  //   merger sent = frame count, sent + merger truncated = seeds of its engines,
  //   seeds + seeds truncated <= pairs, port accepted <= 31, and a good frame CRC
  const l1tt::TableBank bank = l1tt::default_tables(engines);
  const l1tt::Config config = check::config_of(engines);
  const std::string name = std::to_string(engines) + " engines: ";
  int broken = 0;
  std::string first;
  long seeds = 0;
  std::array<long, 16> engine_seeds{};
  for (auto level : {l1tt::Occupancy::kNominal, l1tt::Occupancy::kFull}) {
    l1tt::Generator generator(3, level);
    for (int n = 0; n < 60; ++n) {
      const auto event = generator.next();
      std::array<l1tt::InputFrame, 6> inputs;
      for (int link = 0; link < 6; ++link) inputs[link].slot = check::input_slots(0, n, event.stubs[link]);
      const auto result = l1tt::process_event(config, bank, 0, static_cast<uint16_t>(n), inputs, 0x3F, 0);
      auto fail = [&](const std::string& what) {
        ++broken;
        if (first.empty()) first = "event " + std::to_string(n) + ": " + what;
      };
      for (int m = 0; m < 2; ++m) {
        const auto& frame = result.frame[m];
        const int count = static_cast<int>((frame[0] >> 38) & 0xF);
        if ((frame[0] & 0xFFFF) != check::output_crc(frame)) fail("frame CRC");
        if (count != static_cast<int>(result.counts.merger_sent[m])) fail("count against merger sent");
        uint32_t buffered = 0;
        const int group_first = 6 * m, group_end = m == 0 ? 6 : engines;
        for (int e = group_first; e < group_end; ++e) buffered += result.counts.seeds[e];
        if (result.counts.merger_sent[m] + result.counts.merger_truncated[m] != buffered)
          fail("merger sent + truncated against buffered seeds");
        seeds += count;
      }
      for (int e = 0; e < engines; ++e) {
        if (result.counts.seeds[e] + result.counts.seeds_truncated[e] > result.counts.pairs[e])
          fail("more seeds than pairs at engine " + std::to_string(e));
        engine_seeds[e] += result.counts.seeds[e];
      }
      for (int port = 0; port < 2 * engines; ++port)
        if (result.counts.port_accepted[port] > 31) fail("port over 31 copies");
      for (int link = 0; link < 6; ++link)
        if (result.counts.stubs_released[link] != event.stubs[link].size()) fail("stubs released");
    }
  }
  report.expect(broken == 0, name + "generated events keep the counter relations",
                std::to_string(broken) + " broken, first: " + first);
  report.expect(seeds > 0, name + "generated events give seeds with the default tables", std::to_string(seeds) + " seeds");
  for (int e = 0; e < engines; ++e)
    report.expect(engine_seeds[e] > 0, name + "engine " + std::to_string(e) + " finds seeds",
                  std::to_string(engine_seeds[e]) + " seeds");
}

}  // namespace

int main() {
  Report report;
  report.group("nominal occupancy", [&] { occupancy(report, "nominal", l1tt::Occupancy::kNominal, 4.0, 0.4); });
  report.group("high occupancy", [&] { occupancy(report, "high", l1tt::Occupancy::kHigh, 10.0, 1.0); });
  report.group("full occupancy", [&] { occupancy(report, "full", l1tt::Occupancy::kFull, 15.0, 0.0); });
  report.group("track stub references", [&] { track_references(report); });
  report.group("phi link map, nominal", [&] { phi_link_map(report, "phi map nominal", l1tt::Occupancy::kNominal); });
  report.group("phi link map, full", [&] { phi_link_map(report, "phi map full", l1tt::Occupancy::kFull); });
  report.group("determinism", [&] { determinism(report); });
  report.group("default tables", [&] { default_tables(report); });
  report.group("default tables, 13 engines", [&] { default_tables_13(report); });
  report.group("engine 12 ports", [&] { engine12_ports(report); });
  report.group("generated events through the pipeline, 12 engines", [&] { generated_through_pipeline(report, 12); });
  report.group("generated events through the pipeline, 13 engines", [&] { generated_through_pipeline(report, 13); });
  return report.finish();
}
