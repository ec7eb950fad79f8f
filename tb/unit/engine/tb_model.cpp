// engine_slice against the bit-exact model: generated events through process_event
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "bench.h"
#include "l1tt/model.h"

namespace {

// the model's tagger step for this engine's two ports
Event tag_event(const l1tt::TableBank& tables, const l1tt::GeneratedEvent& generated, int bank) {
  Event ev;
  ev.bank = bank;
  for (int link = 0; link < 6; link++) {
    const auto& stubs = generated.stubs[link];
    for (size_t k = 0; k < stubs.size() && k < 15; k++) {
      uint64_t stub = stubs[k];
      int layer = l1tt::stub_layer(stub);
      uint32_t mask = tables.layer_pair[(layer << 4) | l1tt::rz_bin(stub)];
      int region = tables.region[(layer << 6) | (l1tt::stub_phi(stub) >> 6)] & 7;
      int ports = static_cast<int>((mask >> (2 * kEngine)) & 3);
      int slot = static_cast<int>(k) + 1;
      ev.arrival[link][k] = {l1tt::make_copy(stub, link, slot, region), ports};
    }
  }
  return ev;
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  std::string table_dir;
  int per_occupancy = 300;
  for (int i = 1; i < argc; i++) {
    if (!std::strncmp(argv[i], "+tables=", 8)) table_dir = argv[i] + 8;
    if (!std::strncmp(argv[i], "+events=", 8)) per_occupancy = std::atoi(argv[i] + 8);
    if (!std::strcmp(argv[i], "+mutate")) mutate = true;
    if (!std::strcmp(argv[i], "+misdrive")) misdrive = true;
  }
  if (table_dir.empty()) {
    std::printf("FAIL: no +tables=DIR given\n");
    return 2;
  }

  // the RTL reads the table files, the model builds its defaults
  const int engines = 13;
  l1tt::Config config;
  config.engines = engines;
  expect(config.port_queues == kBuses, "model port queues", config.port_queues, kBuses, -1);
  l1tt::TableBank tables = l1tt::default_tables(engines);
  Tables files = load_tables(table_dir);
  for (int i = 0; i < 128; i++) {
    expect(files.window[0][i] == tables.window[kEngine][i], "window file vs model", files.window[0][i],
           tables.window[kEngine][i], -1);
    expect(files.invdr[0][i] == (tables.invdr[kEngine][i] & 0x3FFFF), "invdr file vs model",
           files.invdr[0][i], tables.invdr[kEngine][i], -1);
  }
  for (int i = 0; i < 4; i++)
    expect(files.cuts[0][i] == tables.cuts[kEngine][i], "cuts file vs model", files.cuts[0][i],
           tables.cuts[kEngine][i], -1);

  Bench bench(context.get());
  // The default tables send every port the stubs of one tagger pair, which
  // never fills a shared queue. The crowded run ORs this engine's inner port
  // into every layer-pair entry and its outer port into every odd one, so
  // all three queues of both ports fill and the model's drops are compared.
  l1tt::TableBank crowded = tables;
  for (size_t i = 0; i < crowded.layer_pair.size(); i++)
    crowded.layer_pair[i] |= (i & 1 ? 3u : 1u) << (2 * kEngine);

  const char* names[4] = {"nominal", "high", "full", "crowded"};
  const l1tt::Occupancy levels[4] = {l1tt::Occupancy::kNominal, l1tt::Occupancy::kHigh,
                                     l1tt::Occupancy::kFull, l1tt::Occupancy::kFull};
  for (int level = 0; level < 4; level++) {
    const l1tt::TableBank& tagging = level == 3 ? crowded : tables;
    l1tt::Generator generator(1000 + level, levels[level], engines);
    std::vector<Event> events;
    std::vector<l1tt::EventResult> results;
    for (int n = 0; n < per_occupancy; n++) {
      l1tt::GeneratedEvent generated = generator.next();
      std::array<l1tt::InputFrame, l1tt::kLinks> inputs;
      for (int link = 0; link < l1tt::kLinks; link++)
        inputs[link] = l1tt::make_input_frame(l1tt::kData, static_cast<uint16_t>(n),
                                              generated.stubs[link]);
      int bank = (n / 5) % 2;
      results.push_back(l1tt::process_event(config, tagging, bank, static_cast<uint16_t>(n), inputs,
                                            0x3F, 0));
      events.push_back(tag_event(tagging, generated, bank));
    }
    auto seen = bench.run(events);
    long pairs = 0, seeds = 0, flagged = 0, dropped = 0;
    for (int n = 0; n < per_occupancy; n++) {
      const l1tt::EventResult& r = results[n];
      const l1tt::EventCounts& c = r.counts;
      const Observed& o = seen[n];
      const int e = kEngine;
      std::vector<uint64_t> want = r.seed_buffer[e];
      if (mutate && !want.empty()) want[0] ^= 1;
      expect(o.ready, "seeds_ready seen", o.ready, 1, n);
      expect(o.count == static_cast<int>(want.size()), "seed_count", o.count,
             static_cast<long>(want.size()), n);
      for (int i = 0; i < 11; i++) {
        uint64_t w = i < static_cast<int>(want.size()) ? want[i] : 0;
        uint64_t g = i < static_cast<int>(o.seeds.size()) ? o.seeds[i] : ~0ull;
        expect(g == w, "seed word", static_cast<long>(g), static_cast<long>(w), n);
      }
      const Counts& k = o.counts;
      expect(k.inner_accepted == c.port_accepted[2 * e], "inner accepted", k.inner_accepted,
             c.port_accepted[2 * e], n);
      expect(k.inner_truncated == c.port_truncated[2 * e], "inner truncated", k.inner_truncated,
             c.port_truncated[2 * e], n);
      expect(k.outer_accepted == c.port_accepted[2 * e + 1], "outer accepted", k.outer_accepted,
             c.port_accepted[2 * e + 1], n);
      expect(k.outer_truncated == c.port_truncated[2 * e + 1], "outer truncated",
             k.outer_truncated, c.port_truncated[2 * e + 1], n);
      expect(k.pairs == c.pairs[e], "pairs", k.pairs, c.pairs[e], n);
      expect(k.pairs_truncated == c.pairs_truncated[e], "pairs truncated", k.pairs_truncated,
             c.pairs_truncated[e], n);
      expect(k.outer_untested == c.outer_untested[e], "outer untested", k.outer_untested,
             c.outer_untested[e], n);
      expect(k.seeds == c.seeds[e], "seeds", k.seeds, c.seeds[e], n);
      expect(k.seeds_truncated == c.seeds_truncated[e], "seeds truncated", k.seeds_truncated,
             c.seeds_truncated[e], n);
      int want_trunc = ((c.port_truncated[2 * e] + c.port_truncated[2 * e + 1] > 0) << 3) |
                       ((c.pairs_truncated[e] + c.outer_untested[e] > 0) << 2) |
                       ((c.seeds_truncated[e] > 0) << 1);
      expect(o.trunc == want_trunc, "trunc flags", o.trunc, want_trunc, n);
      pairs += k.pairs;
      seeds += o.count;
      flagged += o.trunc != 0;
      dropped += k.inner_drops + k.outer_drops;
    }
    std::printf("model %s: %d events, %ld pairs, %ld seeds, %ld with a truncation flag, %ld "
                "queue-full drops\n",
                names[level], per_occupancy, pairs, seeds, flagged, dropped);
    if (level == 3)
      expect(dropped > 0, "crowded run: queue-full drops seen", dropped, 1, -1);
  }

  std::printf("bus parity: %ld checks, %ld errors\n", bench.parity_checks, bench.parity_errors);
  std::printf("%d checks, %d failures\n", checks, failures);
  std::printf(failures ? "FAIL\n" : "PASS\n");
  return failures ? 1 : 0;
}
