// Bit-exact model of the stub-pair pre-router
#pragma once

#include <array>
#include <cstdint>
#include <memory>
#include <string>
#include <utility>
#include <vector>

namespace l1tt {

constexpr int kLinks = 6;
constexpr int kSlots = 16;
constexpr int kMaxEngines = 16;
constexpr int kQueueDepth = 8;
constexpr int kPortSteps = 32;
constexpr int kStoreDepth = 32;
constexpr int kFinderSteps = 32;
constexpr int kSeedBuffer = 11;
constexpr int kFrameWords = 12;
constexpr int kMergers = 2;

enum FrameType : uint8_t { kData = 0, kCounter = 1, kIdentity = 2, kIdle = 3 };

// layers 0 to 5 are L1 to L6, 6 to 10 are D1 to D5
constexpr int kLayers = 11;
constexpr int kBarrelLayers = 6;
constexpr std::array<double, 6> kBarrelRadius = {25, 38, 52, 68, 88, 108};  // cm
constexpr std::array<double, 5> kDiskZ = {130, 155, 185, 220, 255};         // cm

struct LayerPair {
  int inner, outer;
};

// seeding-layer pair of engines 0 to 12. A barrel track seeds in six pairs,
// so the barrel pairs alternate between the two mergers' groups to share them out.
// Engine 12 exists only in the thirteen-engine build and joins merger 1.
constexpr std::array<LayerPair, 13> kEngineLayers = {{
    {0, 1}, {2, 3}, {4, 5}, {6, 7}, {8, 9}, {0, 6},
    {1, 2}, {3, 4}, {0, 2}, {7, 8}, {9, 10}, {1, 6},
    {8, 10},
}};

// 36-bit input frame: slot 0 is the header, with its CRC filled in
struct InputFrame {
  std::array<uint64_t, kSlots> slot{};
};

// one bank of every table
struct TableBank {
  std::array<uint32_t, 256> layer_pair{};   // port mask per {layer, rzbin}
  std::array<uint8_t, 1024> region{};       // region per {layer, phi[11:6]}
  std::vector<std::array<uint16_t, 128>> window;  // per engine, {region, bend}
  std::vector<std::array<uint32_t, 128>> invdr;   // per engine, dr mod 128
  std::vector<std::array<uint32_t, 4>> cuts;      // per engine
};

struct Config {
  int engines = 13;
  int queue_depth = kQueueDepth;
  // 3, as built: taggers 2q and 2q+1 share queue q and take turns, slot s in
  // step 2s-2 (even link) or 2s-1 (odd link). 6: one queue per tagger, every
  // link's slot s in step s-1, the earlier design.
  int port_queues = 3;
  int merger_first_engine(int m) const { return m == 0 ? 0 : 6; }
  int merger_engines(int m) const { return m == 0 ? 6 : engines - 6; }
};

// per-event increments of the interface's counters
struct EventCounts {
  std::array<uint32_t, 2 * kMaxEngines> port_accepted{};
  std::array<uint32_t, 2 * kMaxEngines> port_truncated{};
  std::array<uint32_t, kMaxEngines> pairs{};
  std::array<uint32_t, kMaxEngines> pairs_truncated{};
  std::array<uint32_t, kMaxEngines> outer_untested{};
  std::array<uint32_t, kMaxEngines> seeds{};
  std::array<uint32_t, kMaxEngines> seeds_truncated{};
  std::array<uint32_t, kMergers> merger_sent{};
  std::array<uint32_t, kMergers> merger_truncated{};
  std::array<uint32_t, kLinks> stubs_released{};
};

struct EventResult {
  std::array<std::array<uint64_t, kFrameWords>, kMergers> frame{};
  EventCounts counts;
  // intermediate results, for unit-level comparison
  std::array<std::vector<uint64_t>, 2 * kMaxEngines> port_store;  // copies in store order
  std::array<std::vector<uint64_t>, kMaxEngines> seed_buffer;     // seeds in buffer order
};

// CRCs and frames
uint16_t crc10_frame(const InputFrame& frame);
uint16_t crc16_frame(const std::array<uint64_t, kFrameWords>& words);
InputFrame make_input_frame(FrameType type, uint16_t event,
                            const std::vector<uint64_t>& stubs, uint8_t source_id = 0);
std::array<uint64_t, kFrameWords> make_output_frame(FrameType type, uint16_t event,
                                                     int link, uint8_t board_id = 0);

// stub and copy fields
inline int stub_layer(uint64_t stub) { return static_cast<int>((stub >> 32) & 0xF); }
inline int stub_phi(uint64_t stub) { return static_cast<int>((stub >> 20) & 0xFFF); }
inline int stub_r(uint64_t stub) { return static_cast<int>((stub >> 13) & 0x7F); }
inline int stub_z(uint64_t stub) { return static_cast<int>(((stub >> 4) & 0x1FF) ^ 0x100) - 0x100; }
inline int stub_bend(uint64_t stub) { return static_cast<int>((stub & 0xF) ^ 0x8) - 0x8; }
inline int copy_region(uint64_t copy) { return static_cast<int>((copy >> 39) & 0x7); }
inline int copy_link(uint64_t copy) { return static_cast<int>((copy >> 36) & 0x7); }
inline int copy_slot(uint64_t copy) { return static_cast<int>((copy >> 32) & 0xF); }
uint64_t make_stub(int layer, int phi, int r, int z, int bend);
uint64_t make_copy(uint64_t stub, int link, int slot, int region);

// tagger index {layer, rzbin}: z[8:5] for a barrel stub, r[6:3] otherwise
int rz_bin(uint64_t stub);

// one calculator on one pair, with the engine's inverse dr and cut tables
struct SeedParameters {
  int rinv = 0, phi0 = 0, z0 = 0, tanl = 0;
  bool pass = false;
};
SeedParameters calculate_seed(uint64_t inner_copy, uint64_t outer_copy,
                              const std::array<uint32_t, 128>& invdr,
                              const std::array<uint32_t, 4>& cuts);
uint64_t make_seed(int engine, uint64_t inner_copy, uint64_t outer_copy,
                   const SeedParameters& seed);

// One event through the pipeline. A link whose bit is clear in released_mask,
// or whose frame is not a data frame, contributes an empty event.
// link_status holds the six two-bit codes as they go into the output header.
EventResult process_event(const Config& config, const TableBank& tables, int bank,
                          uint16_t event, const std::array<InputFrame, kLinks>& inputs,
                          uint8_t released_mask, uint16_t link_status);

// Toy tracker sector and its default tables
struct Track {
  double pt, phi0, z0, eta;
  int charge;
};

struct GeneratedEvent {
  std::array<std::vector<uint64_t>, kLinks> stubs;  // at most 15 per link
  std::vector<Track> tracks;
  // for each track, the (link, slot) of its stub in each layer, -1 where none
  std::vector<std::array<int, 11>> track_stub_link;
  std::vector<std::array<int, 11>> track_stub_slot;
};

enum class Occupancy { kNominal, kHigh, kFull };

// Which stubs a link carries. kLayers: links 2g and 2g+1 carry layer group g
// (L1-L3, L4-L6, disks), split in phi halves. kPhi: link l carries every layer
// of phi sixth l, so a port can be fed by all three tagger pairs.
enum class LinkMap { kLayers, kPhi };

// totals since the generator was made
struct GeneratorStats {
  uint64_t events = 0;
  uint64_t tracks = 0;
  uint64_t track_stubs = 0;          // stubs of tracks inside the sector
  uint64_t noise_stubs = 0;
  uint64_t track_stubs_dropped = 0;  // over 15 on a link
  uint64_t noise_stubs_dropped = 0;
  uint64_t stubs_sent = 0;
};

class Generator {
 public:
  Generator(uint64_t seed, Occupancy occupancy, int engines = 13,
            LinkMap link_map = LinkMap::kLayers);
  GeneratedEvent next();
  GeneratorStats stats() const;
 private:
  struct State;
  std::shared_ptr<State> state_;
};

TableBank default_tables(int engines = 13);

// register-bus form of a bank: one "address data" pair per entry, in hex
std::vector<std::pair<uint32_t, uint32_t>> table_writes(const TableBank& tables, int engines);

}  // namespace l1tt
