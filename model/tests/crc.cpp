// CRC-10 of the input frame and CRC-16 of the output frame
#include "checks.h"

using check::Report;

namespace {

// The reference routine itself, against the catalogue check values over "123456789".
// CRC-10/ATM is the same polynomial with initial value 0, CRC-16/IBM-3740 is
// exactly the output frame's CRC.
void reference_routine(Report& report) {
  const char* text = "123456789";
  uint32_t crc10 = 0;
  uint32_t crc16 = 0xFFFF;
  for (const char* c = text; *c; ++c) {
    crc10 = check::crc10_step(crc10, static_cast<uint8_t>(*c), 8);
    crc16 = check::crc16_step(crc16, static_cast<uint8_t>(*c), 8);
  }
  report.equal_hex("reference CRC-10/ATM check value", crc10, 0x199);
  report.equal_hex("reference CRC-16/IBM-3740 check value", crc16, 0x29B1);
}

std::array<uint64_t, 16> sample_input() {
  std::array<uint64_t, 16> slot{};
  slot[0] = check::input_header(0, 0x6A5, 15);
  for (int s = 1; s < 16; ++s)
    slot[s] = (0x9E3779B97F4A7C15ull * static_cast<uint64_t>(s)) & ((1ull << 36) - 1);
  return slot;
}

l1tt::InputFrame as_frame(const std::array<uint64_t, 16>& slot) {
  l1tt::InputFrame frame;
  frame.slot = slot;
  return frame;
}

void input_crc(Report& report) {
  // all-zero frame: the initial value alone shapes the CRC
  std::array<uint64_t, 16> zero{};
  report.equal_hex("crc10 all-zero frame", l1tt::crc10_frame(as_frame(zero)), check::input_crc(zero));
  report.expect(check::input_crc(zero) != 0, "crc10 all-zero frame is nonzero (initial value 0x3FF)");

  std::array<uint64_t, 16> slot = sample_input();
  const uint16_t want = check::input_crc(slot);
  report.equal_hex("crc10 sample frame", l1tt::crc10_frame(as_frame(slot)), want);

  // the CRC field is not covered
  std::array<uint64_t, 16> with_field = slot;
  with_field[0] |= 0x2B7;
  report.equal_hex("crc10 ignores the header CRC field", l1tt::crc10_frame(as_frame(with_field)), want);

  // every header bit 35:10 is covered, bits 9:0 are not
  int covered = 0;
  int ignored = 0;
  for (int bit = 0; bit < 36; ++bit) {
    std::array<uint64_t, 16> flipped = slot;
    flipped[0] ^= 1ull << bit;
    const uint16_t got = l1tt::crc10_frame(as_frame(flipped));
    if (bit >= 10 && got == check::input_crc(flipped) && got != want) ++covered;
    if (bit < 10 && got == want) ++ignored;
  }
  report.equal("crc10 header bits 35:10 each change the CRC as computed", covered, 26);
  report.equal("crc10 header bits 9:0 leave the CRC alone", ignored, 10);

  // first and last bit of the stub slots
  for (int s : {1, 15}) {
    for (int bit : {0, 35}) {
      std::array<uint64_t, 16> flipped = slot;
      flipped[s] ^= 1ull << bit;
      const uint16_t got = l1tt::crc10_frame(as_frame(flipped));
      report.expect(got != want && got == check::input_crc(flipped),
                    "crc10 covers slot " + std::to_string(s) + " bit " + std::to_string(bit),
                    "got " + check::hex(got) + ", expected " + check::hex(check::input_crc(flipped)));
    }
  }

  // MSB first: a single one in slot 15 bit 0 is the last bit fed in, so the CRC is
  // the zero frame's CRC shifted once more with a one at the input
  std::array<uint64_t, 16> last = zero;
  last[15] = 1;
  const uint32_t before_last = [&] {
    uint32_t crc = 0x3FF;
    crc = check::crc10_step(crc, 0, 26);
    for (int s = 1; s < 15; ++s) crc = check::crc10_step(crc, 0, 36);
    return check::crc10_step(crc, 0, 35);
  }();
  report.equal_hex("crc10 last bit fed is slot 15 bit 0", l1tt::crc10_frame(as_frame(last)),
                   check::crc10_step(before_last, 1, 1));
}

std::array<uint64_t, 12> sample_output() {
  std::array<uint64_t, 12> word{};
  word[0] = check::output_header(0, 0x3C1, 11, 0x9A6, check::kPair | check::kMerge, 1);
  for (int k = 1; k < 12; ++k) word[k] = 0xD1B54A32D192ED03ull * static_cast<uint64_t>(k);
  return word;
}

void output_crc(Report& report) {
  std::array<uint64_t, 12> zero{};
  report.equal_hex("crc16 all-zero frame", l1tt::crc16_frame(zero), check::output_crc(zero));

  std::array<uint64_t, 12> word = sample_output();
  const uint16_t want = check::output_crc(word);
  report.equal_hex("crc16 sample frame", l1tt::crc16_frame(word), want);

  std::array<uint64_t, 12> with_field = word;
  with_field[0] |= 0xBEEF;
  report.equal_hex("crc16 ignores the header CRC field", l1tt::crc16_frame(with_field), want);

  int covered = 0;
  int ignored = 0;
  for (int bit = 0; bit < 64; ++bit) {
    std::array<uint64_t, 12> flipped = word;
    flipped[0] ^= 1ull << bit;
    const uint16_t got = l1tt::crc16_frame(flipped);
    if (bit >= 16 && got == check::output_crc(flipped) && got != want) ++covered;
    if (bit < 16 && got == want) ++ignored;
  }
  report.equal("crc16 header bits 63:16 each change the CRC as computed", covered, 48);
  report.equal("crc16 header bits 15:0 leave the CRC alone", ignored, 16);

  for (int k : {1, 11}) {
    for (int bit : {0, 63}) {
      std::array<uint64_t, 12> flipped = word;
      flipped[k] ^= 1ull << bit;
      const uint16_t got = l1tt::crc16_frame(flipped);
      report.expect(got != want && got == check::output_crc(flipped),
                    "crc16 covers word " + std::to_string(k) + " bit " + std::to_string(bit),
                    "got " + check::hex(got) + ", expected " + check::hex(check::output_crc(flipped)));
    }
  }
}

}  // namespace

int main() {
  Report report;
  report.group("reference routine", [&] { reference_routine(report); });
  report.group("input frame CRC", [&] { input_crc(report); });
  report.group("output frame CRC", [&] { output_crc(report); });
  return report.finish();
}
