// Check bookkeeping and word packing shared by the model tests
#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <exception>
#include <functional>
#include <string>
#include <vector>

#include "l1tt/model.h"

namespace check {

class Report {
 public:
  void expect(bool ok, const std::string& name, const std::string& detail = "") {
    if (ok) {
      ++passed_;
      std::printf("pass  %s\n", name.c_str());
    } else {
      ++failed_;
      std::printf("FAIL  %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
    }
  }

  void equal(const std::string& name, int64_t got, int64_t want) {
    char text[96];
    std::snprintf(text, sizeof text, "got %lld, expected %lld", static_cast<long long>(got),
                  static_cast<long long>(want));
    expect(got == want, name, text);
  }

  void equal_hex(const std::string& name, uint64_t got, uint64_t want) {
    char text[96];
    std::snprintf(text, sizeof text, "got 0x%llx, expected 0x%llx",
                  static_cast<unsigned long long>(got), static_cast<unsigned long long>(want));
    expect(got == want, name, text);
  }

  // An exception inside a group is a failed check, never a skip.
  void group(const std::string& name, const std::function<void()>& body) {
    try {
      body();
    } catch (const std::exception& error) {
      expect(false, name, std::string("exception: ") + error.what());
    } catch (...) {
      expect(false, name, "unknown exception");
    }
  }

  int finish() const {
    std::printf("%d passed, %d failed\n", passed_, failed_);
    return failed_ > 0 ? 1 : 0;
  }

 private:
  int passed_ = 0;
  int failed_ = 0;
};

// Bitwise CRC, MSB first, no reflection and no final inversion
inline uint32_t crc_bits(uint32_t crc, int width, uint32_t poly, uint64_t value, int bits) {
  const uint32_t mask = (1u << width) - 1;
  for (int i = bits - 1; i >= 0; --i) {
    const uint32_t feedback = ((crc >> (width - 1)) ^ static_cast<uint32_t>(value >> i)) & 1u;
    crc = (crc << 1) & mask;
    if (feedback) crc ^= poly;
  }
  return crc;
}

inline uint32_t crc10_step(uint32_t crc, uint64_t value, int bits) {
  return crc_bits(crc, 10, 0x233, value, bits);
}

inline uint32_t crc16_step(uint32_t crc, uint64_t value, int bits) {
  return crc_bits(crc, 16, 0x1021, value, bits);
}

// header bits 35:10, then slots 1 to 15
inline uint16_t input_crc(const std::array<uint64_t, 16>& slot) {
  uint32_t crc = 0x3FF;
  crc = crc10_step(crc, (slot[0] >> 10) & ((1ull << 26) - 1), 26);
  for (int s = 1; s < 16; ++s) crc = crc10_step(crc, slot[s] & ((1ull << 36) - 1), 36);
  return static_cast<uint16_t>(crc);
}

// header bits 63:16, then words 1 to 11
inline uint16_t output_crc(const std::array<uint64_t, 12>& word) {
  uint32_t crc = 0xFFFF;
  crc = crc16_step(crc, word[0] >> 16, 48);
  for (int k = 1; k < 12; ++k) crc = crc16_step(crc, word[k], 64);
  return static_cast<uint16_t>(crc);
}

// Word layouts

inline uint64_t stub(int layer, int phi, int r, int z, int bend) {
  return (static_cast<uint64_t>(layer & 0xF) << 32) | (static_cast<uint64_t>(phi & 0xFFF) << 20) |
         (static_cast<uint64_t>(r & 0x7F) << 13) | (static_cast<uint64_t>(z & 0x1FF) << 4) |
         static_cast<uint64_t>(bend & 0xF);
}

inline uint64_t copy(uint64_t stub_word, int link, int slot, int region) {
  return (static_cast<uint64_t>(region & 7) << 39) | (static_cast<uint64_t>(link & 7) << 36) |
         (static_cast<uint64_t>(slot & 0xF) << 32) | (stub_word & 0xFFFFFFFFull);
}

inline uint64_t seed(int engine, int inner_link, int inner_slot, int outer_link, int outer_slot,
                     int rinv, int phi0, int z0, int tanl) {
  return (static_cast<uint64_t>(engine & 0xF) << 60) |
         (static_cast<uint64_t>(inner_link & 7) << 57) |
         (static_cast<uint64_t>(inner_slot & 0xF) << 53) |
         (static_cast<uint64_t>(outer_link & 7) << 50) |
         (static_cast<uint64_t>(outer_slot & 0xF) << 46) |
         (static_cast<uint64_t>(rinv & 0xFFF) << 34) | (static_cast<uint64_t>(phi0 & 0xFFF) << 22) |
         (static_cast<uint64_t>(z0 & 0x3FF) << 12) | static_cast<uint64_t>(tanl & 0xFFF);
}

inline int stub_z(uint64_t word) {
  const int z = static_cast<int>((word >> 4) & 0x1FF);
  return z >= 256 ? z - 512 : z;
}

inline int stub_phi(uint64_t word) { return static_cast<int>((word >> 20) & 0xFFF); }

// z of a barrel stub whose tagger bin z[8:5] is bin
inline int z_in_bin(int bin, int offset = 0) {
  const int z = (bin << 5) | (offset & 31);
  return z >= 256 ? z - 512 : z;
}

inline uint64_t input_header(int type, int event, int count) {
  return (0xBCull << 28) | (static_cast<uint64_t>(type & 3) << 26) |
         (static_cast<uint64_t>(event & 0xFFF) << 14) | (static_cast<uint64_t>(count & 0xF) << 10);
}

inline std::array<uint64_t, 16> input_slots(int type, int event, const std::vector<uint64_t>& stubs) {
  std::array<uint64_t, 16> slot{};
  slot[0] = input_header(type, event, static_cast<int>(stubs.size()));
  for (size_t s = 0; s < stubs.size() && s < 15; ++s) slot[s + 1] = stubs[s];
  slot[0] |= input_crc(slot);
  return slot;
}

// flags: bit 3 trunc_copy, 2 trunc_pair, 1 trunc_seed, 0 trunc_merge
enum Flag { kMerge = 1, kSeed = 2, kPair = 4, kCopy = 8 };

inline uint64_t output_header(int type, int event, int count, int status, int flags, int bank) {
  return (0xBCull << 56) | (static_cast<uint64_t>(type & 3) << 54) |
         (static_cast<uint64_t>(event & 0xFFF) << 42) | (static_cast<uint64_t>(count & 0xF) << 38) |
         (static_cast<uint64_t>(status & 0xFFF) << 26) | (static_cast<uint64_t>(flags & 0xF) << 22) |
         (static_cast<uint64_t>(bank & 1) << 21);
}

inline std::array<uint64_t, 12> output_frame(uint64_t header, const std::vector<uint64_t>& seeds) {
  std::array<uint64_t, 12> word{};
  word[0] = header;
  for (size_t k = 0; k < seeds.size() && k < 11; ++k) word[k + 1] = seeds[k];
  word[0] |= output_crc(word);
  return word;
}

inline void frame_equal(Report& report, const std::string& name,
                        const std::array<uint64_t, 12>& got, const std::array<uint64_t, 12>& want) {
  for (int k = 0; k < 12; ++k)
    report.equal_hex(name + " word " + std::to_string(k), got[k], want[k]);
}

// Tables with no routing, no compatible pairs, zero inverse dr and open cuts
constexpr uint32_t kCutsOpen[4] = {0xFFF, 0x3FF, 0x800, 0x7FF};
constexpr uint16_t kWindowAll = 0x78FF;  // every region, bend -8 to 7

inline l1tt::TableBank blank_tables(int engines) {
  l1tt::TableBank bank;
  bank.window.assign(engines, std::array<uint16_t, 128>{});
  bank.invdr.assign(engines, std::array<uint32_t, 128>{});
  bank.cuts.assign(engines, std::array<uint32_t, 4>{kCutsOpen[0], kCutsOpen[1], kCutsOpen[2],
                                                   kCutsOpen[3]});
  return bank;
}

// every rz bin of a layer goes to the ports in mask
inline void route_layer(l1tt::TableBank& bank, int layer, uint32_t mask) {
  for (int bin = 0; bin < 16; ++bin) bank.layer_pair[layer * 16 + bin] = mask;
}

inline l1tt::Config config_of(int engines) {
  l1tt::Config config;
  config.engines = engines;
  return config;
}

// twelve engines unless a test sets both the tables and the config
struct Event {
  std::array<std::vector<uint64_t>, 6> stubs;
  l1tt::TableBank tables = blank_tables(12);
  l1tt::Config config = config_of(12);
  int bank = 0;
  int number = 0;
  uint8_t released = 0x3F;
  uint16_t status = 0;

  std::array<l1tt::InputFrame, 6> inputs() const {
    std::array<l1tt::InputFrame, 6> frame;
    for (int link = 0; link < 6; ++link) frame[link].slot = input_slots(0, number, stubs[link]);
    return frame;
  }

  l1tt::EventResult run() const {
    return l1tt::process_event(config, tables, bank, static_cast<uint16_t>(number), inputs(),
                               released, status);
  }
};

inline std::string hex(uint64_t value) {
  char text[32];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

}  // namespace check
