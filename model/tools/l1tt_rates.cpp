// Truncation and seed-finding rates of the generated events through the model
#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <string>

#include "l1tt/model.h"
#include "l1tt/toy_sector.h"
#include "options.h"

using namespace l1tt;

namespace {

struct Fraction {
  uint64_t part = 0, whole = 0;
  double value() const { return whole ? double(part) / double(whole) : 0.0; }
};

// Furthest stage that a true pair of a track reaches, in pipeline order
enum Stage { kCopyLost, kWindow, kCuts, kFinder, kBuffer, kMerger, kOutput, kStages };
const char* const kStageNames[kStages] = {
    "copy truncated at a port", "outside the pair window", "fails the cuts",
    "left in the pair finder", "dropped at the seed buffer", "dropped at the merger", "seeded"};

struct Totals {
  Fraction copies, pairs, outer, seeds, merger;
  std::array<uint64_t, 2 * kMaxEngines> port_truncated{};
  std::array<Fraction, kMergers> per_merger;
  std::array<Fraction, 4> flagged;  // events with the copy, pair, seed, merge flag
  std::array<Fraction, kMaxEngines> cut, engine, output;
  Fraction cut_all, engine_all, output_all;
  Fraction track_engine, track_output;  // tracks with a seed in any of their pairs
  uint64_t tracks_above = 0, tracks_no_pair = 0;
  std::array<uint64_t, 2> tracks_layers{};  // no engine pair, stubs in no layer or in one
  std::array<uint64_t, kStages> track_stage{};
  std::array<std::array<uint64_t, kLayers>, kLayers> no_pair_layers{};  // [inner][outer]
  uint64_t stubs = 0, events = 0;
  GeneratorStats generator;
};

// Bookkeeping that must hold in every event, whatever the tables. A broken
// one stops the run, so no rate is printed from a wrong model.
void check_event(const Config& config, const TableBank& tables, const GeneratedEvent& generated,
                 const EventResult& result, uint64_t n) {
  const EventCounts& c = result.counts;
  auto fail = [n](const char* what) {
    std::fprintf(stderr, "event %" PRIu64 ": %s\n", n, what);
    std::exit(1);
  };

  uint64_t copies = 0, handled = 0;
  for (const auto& stubs : generated.stubs)
    for (uint64_t stub : stubs)
      copies += __builtin_popcount(tables.layer_pair[(stub_layer(stub) << 4) | rz_bin(stub)] &
                                   ((uint64_t{1} << (2 * config.engines)) - 1));
  for (int p = 0; p < 2 * config.engines; p++) {
    handled += c.port_accepted[p] + c.port_truncated[p];
    if (result.port_store[p].size() != c.port_accepted[p]) fail("port store size differs from its count");
  }
  if (copies != handled) fail("copies accepted and truncated differ from copies sent");

  for (int m = 0; m < kMergers; m++) {
    const auto& frame = result.frame[m];
    uint64_t seeds = 0;
    for (int e = config.merger_first_engine(m);
         e < config.merger_first_engine(m) + config.merger_engines(m); e++) {
      seeds += c.seeds[e];
      if (c.seeds[e] > kSeedBuffer || c.seeds[e] != result.seed_buffer[e].size())
        fail("seed buffer count out of range");
      if (c.seeds_truncated[e] && c.seeds[e] != kSeedBuffer) fail("seeds truncated below a full buffer");
    }
    if (c.merger_sent[m] + c.merger_truncated[m] != seeds) fail("merger seeds differ from buffer seeds");
    if (((frame[0] >> 38) & 0xF) != c.merger_sent[m]) fail("frame count differs from seeds sent");
    if ((frame[0] & 0xFFFF) != crc16_frame(frame)) fail("frame CRC");
    for (uint32_t w = 1; w < kFrameWords; w++)
      if ((w <= c.merger_sent[m]) != (((frame[w] >> 46) & 0xF) != 0)) fail("seed slot use differs from count");
  }
}

bool has_seed(const uint64_t* words, int count, uint64_t key, uint64_t key_mask) {
  for (int i = 0; i < count; i++)
    if ((words[i] & key_mask) == key) return true;
  return false;
}

std::string layer_name(int layer) {
  return (layer < kBarrelLayers ? "L" : "D") +
         std::to_string(layer < kBarrelLayers ? layer + 1 : layer - kBarrelLayers + 1);
}

// the engine's pair test on one inner and one outer copy
bool in_window(const TableBank& tables, int engine, uint64_t inner, uint64_t outer) {
  const int entry = tables.window[engine][(copy_region(inner) << 4) | static_cast<int>(inner & 0xF)];
  const int low = ((entry >> 8 & 0xF) ^ 8) - 8, high = ((entry >> 12 & 0xF) ^ 8) - 8;
  const int bend = stub_bend(outer);
  return ((entry >> copy_region(outer)) & 1) && low <= bend && bend <= high;
}

bool stored(const std::vector<uint64_t>& store, uint64_t copy) {
  return std::find(store.begin(), store.end(), copy) != store.end();
}

Totals run(Occupancy occupancy, LinkMap link_map, uint64_t events, uint64_t seed,
           const Config& config, const TableBank& tables) {
  Totals totals;
  Generator generator(seed, occupancy, config.engines, link_map);

  for (uint64_t n = 0; n < events; n++) {
    const uint16_t event = static_cast<uint16_t>(n & 0xFFF);
    GeneratedEvent generated = generator.next();
    std::array<InputFrame, kLinks> frames;
    for (int link = 0; link < kLinks; link++) {
      frames[link] = make_input_frame(kData, event, generated.stubs[link]);
      totals.stubs += generated.stubs[link].size();
    }
    EventResult result = process_event(config, tables, 0, event, frames, 0x3F, 0);
    check_event(config, tables, generated, result, n);
    const EventCounts& c = result.counts;

    // truncation at every stage
    for (int e = 0; e < config.engines; e++) {
      for (int p : {2 * e, 2 * e + 1}) {
        totals.port_truncated[p] += c.port_truncated[p];
        totals.copies.part += c.port_truncated[p];
        totals.copies.whole += c.port_accepted[p] + c.port_truncated[p];
      }
      totals.pairs.part += c.pairs_truncated[e];
      totals.pairs.whole += c.pairs[e] + c.pairs_truncated[e];
      totals.outer.part += c.outer_untested[e];
      totals.outer.whole += c.port_accepted[2 * e + 1];
      totals.seeds.part += c.seeds_truncated[e];
      totals.seeds.whole += c.seeds[e] + c.seeds_truncated[e];
    }
    for (int m = 0; m < kMergers; m++) {
      totals.merger.part += c.merger_truncated[m];
      totals.merger.whole += c.merger_sent[m] + c.merger_truncated[m];
      totals.per_merger[m].part += c.merger_truncated[m];
      totals.per_merger[m].whole += c.merger_sent[m] + c.merger_truncated[m];
    }
    for (int flag = 0; flag < 4; flag++) {
      bool any = false;
      for (int m = 0; m < kMergers; m++) any |= (result.frame[m][0] >> (25 - flag)) & 1;
      totals.flagged[flag].part += any;
      totals.flagged[flag].whole++;
    }

    // seed-finding efficiency: tracks above the pT cut with stubs in both layers
    for (size_t t = 0; t < generated.tracks.size(); t++) {
      if (generated.tracks[t].pt <= toy::kPtCut) continue;
      const auto& link = generated.track_stub_link[t];
      const auto& slot = generated.track_stub_slot[t];
      bool seedable = false, seeded_engine = false, seeded_output = false;
      int furthest = kCopyLost;
      totals.tracks_above++;
      for (int e = 0; e < config.engines && e < static_cast<int>(kEngineLayers.size()); e++) {
        const LayerPair pair = kEngineLayers[e];
        if (link[pair.inner] < 0 || link[pair.outer] < 0) continue;
        seedable = true;

        auto copy_of = [&](int layer) {
          uint64_t stub = generated.stubs[link[layer]][slot[layer] - 1];
          int region = tables.region[(layer << 6) | (stub_phi(stub) >> 6)];
          return make_copy(stub, link[layer], slot[layer], region);
        };
        const uint64_t inner = copy_of(pair.inner), outer = copy_of(pair.outer);
        bool passes = calculate_seed(inner, outer, tables.invdr[e], tables.cuts[e]).pass;

        const uint64_t key_mask = uint64_t{0x3FFFF} << 46;
        const uint64_t key = (uint64_t(e) << 60) | (uint64_t(link[pair.inner]) << 57) |
                             (uint64_t(slot[pair.inner]) << 53) |
                             (uint64_t(link[pair.outer]) << 50) | (uint64_t(slot[pair.outer]) << 46);
        const auto& buffer = result.seed_buffer[e];
        bool in_engine = has_seed(buffer.data(), static_cast<int>(buffer.size()), key, key_mask);
        const auto& frame = result.frame[e < config.merger_first_engine(1) ? 0 : 1];
        bool in_output = has_seed(&frame[1], static_cast<int>((frame[0] >> 38) & 0xF), key, key_mask);
        seeded_engine |= in_engine;
        seeded_output |= in_output;

        // A passing pair missing from a buffer that overflowed is counted at the buffer,
        // otherwise the finder left it.
        int stage = kOutput;
        if (!stored(result.port_store[2 * e], inner) || !stored(result.port_store[2 * e + 1], outer))
          stage = kCopyLost;
        else if (!in_window(tables, e, inner, outer))
          stage = kWindow;
        else if (!passes)
          stage = kCuts;
        else if (!in_engine)
          stage = c.seeds_truncated[e] ? kBuffer : kFinder;
        else if (!in_output)
          stage = kMerger;
        furthest = std::max(furthest, stage);

        // the study's own copy, window and cut tests must agree with the pipeline
        if (in_engine && stage < kFinder) {
          std::fprintf(stderr, "event %" PRIu64 ": seed of engine %d failed the loss study's %s test\n", n, e,
                       stage == kCopyLost ? "copy" : stage == kWindow ? "window" : "cut");
          std::exit(1);
        }

        for (auto [fraction, all, found] :
             {std::make_tuple(&totals.cut[e], &totals.cut_all, passes),
              std::make_tuple(&totals.engine[e], &totals.engine_all, in_engine),
              std::make_tuple(&totals.output[e], &totals.output_all, in_output)}) {
          fraction->part += found;
          fraction->whole++;
          all->part += found;
          all->whole++;
        }
      }
      if (seedable) {
        totals.track_engine.part += seeded_engine;
        totals.track_engine.whole++;
        totals.track_output.part += seeded_output;
        totals.track_output.whole++;
        totals.track_stage[furthest]++;
        continue;
      }

      // no engine pair: the layer pairs the track does have
      totals.tracks_no_pair++;
      int layers = 0;
      for (int inner = 0; inner < kLayers; inner++) {
        if (link[inner] < 0) continue;
        layers++;
        for (int outer = inner + 1; outer < kLayers; outer++)
          if (link[outer] >= 0) totals.no_pair_layers[inner][outer]++;
      }
      if (layers < 2) totals.tracks_layers[layers]++;
    }
    totals.events++;
  }
  totals.generator = generator.stats();
  return totals;
}

// Distributions of the seed parameters of true pairs, with the cuts open
void cut_study(LinkMap link_map, uint64_t events, uint64_t seed, const Config& config) {
  TableBank tables = default_tables(config.engines);
  for (auto& c : tables.cuts) c = {0xFFF, 0x3FF, 0x800, 0x7FF};
  const int engines = std::min(config.engines, static_cast<int>(kEngineLayers.size()));
  std::array<std::vector<int>, kMaxEngines> rinv, z0, tanl;

  Generator generator(seed, Occupancy::kNominal, config.engines, link_map);
  for (uint64_t n = 0; n < events; n++) {
    GeneratedEvent generated = generator.next();
    for (size_t t = 0; t < generated.tracks.size(); t++) {
      const Track& track = generated.tracks[t];
      if (track.pt <= toy::kPtCut || std::fabs(track.z0) > toy::kZ0Cut) continue;
      const auto& link = generated.track_stub_link[t];
      const auto& slot = generated.track_stub_slot[t];
      for (int e = 0; e < engines; e++) {
        const LayerPair pair = kEngineLayers[e];
        if (link[pair.inner] < 0 || link[pair.outer] < 0) continue;
        uint64_t inner = generated.stubs[link[pair.inner]][slot[pair.inner] - 1];
        uint64_t outer = generated.stubs[link[pair.outer]][slot[pair.outer] - 1];
        SeedParameters s = calculate_seed(make_copy(inner, 0, 1, 0), make_copy(outer, 0, 1, 0),
                                          tables.invdr[e], tables.cuts[e]);
        rinv[e].push_back(std::abs(s.rinv));
        z0[e].push_back(std::abs(s.z0));
        tanl[e].push_back(s.tanl);
      }
    }
  }

  auto quantile = [](std::vector<int> v, double q) {
    if (v.empty()) return 0;
    std::sort(v.begin(), v.end());
    return v[std::min(v.size() - 1, static_cast<size_t>(q * (v.size() - 1) + 0.5))];
  };
  std::printf("true pairs, pT > 2 GeV, |z0| <= 15 cm, cuts open\n");
  std::printf("engine       pairs  |rinv| 99%% 99.5%% max   |z0| 99%% 99.5%% max   tanl 0.25%% 0.5%% 99.5%% 99.75%%\n");
  for (int e = 0; e < engines; e++) {
    const std::string name = layer_name(kEngineLayers[e].inner) + layer_name(kEngineLayers[e].outer);
    std::printf("%6d %-4s %6zu  %10d %5d %5d  %9d %5d %5d  %9d %4d %6d %6d\n", e, name.c_str(), rinv[e].size(),
                quantile(rinv[e], 0.99), quantile(rinv[e], 0.995), quantile(rinv[e], 1.0),
                quantile(z0[e], 0.99), quantile(z0[e], 0.995), quantile(z0[e], 1.0),
                quantile(tanl[e], 0.0025), quantile(tanl[e], 0.005), quantile(tanl[e], 0.995),
                quantile(tanl[e], 0.9975));
  }
}

// Bursts into one port: k links send 15 L1 stubs each, so every copy goes to
// the inner port of engine 0 in consecutive steps.
void print_bursts(const Config& config, const TableBank& tables) {
  std::printf("\nbursts into port 0 (links sending 15 L1 stubs each), queue depth %d\n", config.queue_depth);
  std::printf("  links  copies  accepted  truncated\n");
  for (int links = 1; links <= kLinks; links++) {
    std::array<InputFrame, kLinks> frames;
    for (int link = 0; link < kLinks; link++) {
      std::vector<uint64_t> stubs;
      for (int s = 0; link < links && s < 15; s++) stubs.push_back(make_stub(0, 64 * s, 25, 0, 0));
      frames[link] = make_input_frame(kData, 0, stubs);
    }
    EventResult result = process_event(config, tables, 0, 0, frames, 0x3F, 0);
    std::printf("  %5d  %6d  %8u  %9u\n", links, 15 * links, result.counts.port_accepted[0],
                result.counts.port_truncated[0]);
  }
}

// Why each track above 2 GeV is not seeded at the output, and which layer
// pairs the tracks without an engine pair have stubs in
void print_losses(const Totals& t) {
  auto share = [&t](uint64_t n) { return 100.0 * double(n) / double(std::max<uint64_t>(t.tracks_above, 1)); };
  std::printf("  loss study, %" PRIu64 " tracks above 2 GeV\n", t.tracks_above);
  std::printf("    %-30s %9" PRIu64 "  %6.2f%%\n", "seeded at the output", t.track_stage[kOutput],
              share(t.track_stage[kOutput]));
  std::printf("    %-30s %9" PRIu64 "  %6.2f%%\n", "no engine pair", t.tracks_no_pair, share(t.tracks_no_pair));
  for (int stage = kCopyLost; stage < kOutput; stage++)
    std::printf("    %-30s %9" PRIu64 "  %6.2f%%\n", kStageNames[stage], t.track_stage[stage],
                share(t.track_stage[stage]));

  std::vector<std::pair<uint64_t, std::string>> candidates;
  for (int inner = 0; inner < kLayers; inner++)
    for (int outer = inner + 1; outer < kLayers; outer++)
      if (t.no_pair_layers[inner][outer])
        candidates.emplace_back(t.no_pair_layers[inner][outer], layer_name(inner) + layer_name(outer));
  std::stable_sort(candidates.begin(), candidates.end(),
                   [](const auto& a, const auto& b) { return a.first > b.first; });
  std::printf("  layer pairs of the %" PRIu64 " tracks with no engine pair (%" PRIu64
              " have no stub, %" PRIu64 " a stub in one layer only)\n",
              t.tracks_no_pair, t.tracks_layers[0], t.tracks_layers[1]);
  for (const auto& [count, name] : candidates)
    std::printf("    %-6s %9" PRIu64 "  %6.2f%%\n", name.c_str(), count, share(count));
}

void print(const char* name, const Totals& t, int engines, bool losses) {
  auto pct = [](const Fraction& f) { return 100.0 * f.value(); };
  std::printf("\noccupancy %s: %" PRIu64 " events, %.2f stubs per link per event, %" PRIu64
              " tracks, %" PRIu64 " of %" PRIu64 " track stubs and %" PRIu64 " of %" PRIu64
              " noise stubs dropped over 15 per link\n",
              name, t.events, double(t.stubs) / double(6 * std::max<uint64_t>(t.events, 1)),
              t.generator.tracks, t.generator.track_stubs_dropped, t.generator.track_stubs,
              t.generator.noise_stubs_dropped, t.generator.noise_stubs);
  std::printf("  stage            truncated / total           fraction   events flagged\n");
  std::printf("  copies           %10" PRIu64 " / %-12" PRIu64 " %9.4f%%   %8.4f%%\n", t.copies.part,
              t.copies.whole, pct(t.copies), pct(t.flagged[0]));
  std::printf("    per port      ");
  for (int p = 0; p < 2 * engines; p++) std::printf(" %" PRIu64, t.port_truncated[p]);
  std::printf("\n");
  std::printf("  pairs            %10" PRIu64 " / %-12" PRIu64 " %9.4f%%   %8.4f%%\n", t.pairs.part,
              t.pairs.whole, pct(t.pairs), pct(t.flagged[1]));
  std::printf("  untested outers  %10" PRIu64 " / %-12" PRIu64 " %9.4f%%   (with pairs)\n",
              t.outer.part, t.outer.whole, pct(t.outer));
  std::printf("  seeds            %10" PRIu64 " / %-12" PRIu64 " %9.4f%%   %8.4f%%\n", t.seeds.part,
              t.seeds.whole, pct(t.seeds), pct(t.flagged[2]));
  std::printf("  merger           %10" PRIu64 " / %-12" PRIu64 " %9.4f%%   %8.4f%%\n", t.merger.part,
              t.merger.whole, pct(t.merger), pct(t.flagged[3]));
  for (int m = 0; m < kMergers; m++)
    std::printf("    merger %d       %10" PRIu64 " / %-12" PRIu64 " %9.4f%%   %.2f seeds per event\n", m,
                t.per_merger[m].part, t.per_merger[m].whole, pct(t.per_merger[m]),
                double(t.per_merger[m].whole) / double(std::max<uint64_t>(t.events, 1)));
  std::printf("  seed-finding efficiency, tracks above 2 GeV with stubs in both layers\n");
  std::printf("  engine     pairs    cuts   engine  output\n");
  for (int e = 0; e < engines && e < static_cast<int>(kEngineLayers.size()); e++)
    std::printf("  %6d %9" PRIu64 "  %6.2f%%  %6.2f%%  %6.2f%%\n", e, t.output[e].whole, pct(t.cut[e]),
                pct(t.engine[e]), pct(t.output[e]));
  std::printf("  all    %9" PRIu64 "  %6.2f%%  %6.2f%%  %6.2f%%\n", t.output_all.whole,
              pct(t.cut_all), pct(t.engine_all), pct(t.output_all));
  std::printf("  tracks %9" PRIu64 "           %6.2f%%  %6.2f%%   (a seed from any of its pairs)\n",
              t.track_output.whole, pct(t.track_engine), pct(t.track_output));
  if (losses) print_losses(t);
}

}  // namespace

int main(int argc, char** argv) {
  auto options = tools::parse_options(
      argc, argv, "--events N --seed S [--engines N] [--queue-depth D] [--port-queues 6|3] [--occupancy nominal|high|full] [--link-map layers|phi] [--cut-study 1] [--loss-study 1]");
  const uint64_t events = tools::number(tools::required(options, "events"));
  const uint64_t seed = tools::number(tools::required(options, "seed"));
  Config config;
  config.engines = tools::engine_count(options, config.engines, kMaxEngines);
  if (options.count("queue-depth")) config.queue_depth = static_cast<int>(tools::number(options["queue-depth"]));
  if (options.count("port-queues")) config.port_queues = static_cast<int>(tools::number(options["port-queues"]));
  if (config.port_queues != 6 && config.port_queues != 3) {
    std::fprintf(stderr, "l1tt_rates: --port-queues must be 6 or 3\n");
    return 2;
  }

  LinkMap link_map = LinkMap::kLayers;
  if (options.count("link-map")) {
    if (options["link-map"] == "phi") {
      link_map = LinkMap::kPhi;
    } else if (options["link-map"] != "layers") {
      std::fprintf(stderr, "unknown link map %s (layers or phi)\n", options["link-map"].c_str());
      return 2;
    }
  }

  if (options.count("cut-study")) {
    cut_study(link_map, events, seed, config);
    return 0;
  }

  if (options.count("occupancy") && options["occupancy"] != "nominal" &&
      options["occupancy"] != "high" && options["occupancy"] != "full") {
    std::fprintf(stderr, "unknown occupancy %s (nominal, high or full)\n", options["occupancy"].c_str());
    return 2;
  }

  const TableBank tables = default_tables(config.engines);
  std::printf("l1tt_rates --events %" PRIu64 " --seed %" PRIu64 ", queue depth %d, %d queues a port, %d engines\n",
              events, seed, config.queue_depth, config.port_queues, config.engines);
  // The default map is not named, so that output stays as it was before the option.
  if (link_map == LinkMap::kPhi) std::printf("link map phi: link l carries every layer of phi sixth l\n");
  const std::pair<const char*, Occupancy> occupancies[] = {
      {"nominal", Occupancy::kNominal}, {"high", Occupancy::kHigh}, {"full", Occupancy::kFull}};
  for (const auto& [name, occupancy] : occupancies) {
    if (options.count("occupancy") && options["occupancy"] != name) continue;
    print(name, run(occupancy, link_map, events, seed, config, tables), config.engines,
          options.count("loss-study") > 0);
  }
  print_bursts(config, tables);
  return 0;
}
