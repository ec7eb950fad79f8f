// Input and output frame contents
#include "checks.h"

using check::Report;

namespace {

void header_fields(Report& report, const std::string& name, uint64_t header, int type, int event,
                   int count) {
  report.equal_hex(name + " sync 35:28", (header >> 28) & 0xFF, 0xBC);
  report.equal(name + " type 27:26", static_cast<int64_t>((header >> 26) & 3), type);
  report.equal_hex(name + " event 25:14", (header >> 14) & 0xFFF, static_cast<uint64_t>(event));
  report.equal(name + " count 13:10", static_cast<int64_t>((header >> 10) & 0xF), count);
  report.equal_hex(name + " no bits above 35", header >> 36, 0);
}

void data_frames(Report& report) {
  const std::vector<uint64_t> stubs = {
      check::stub(0, 0x123, 25, -100, -3),
      check::stub(6, 0xFFF, 127, 130, 7),
      check::stub(10, 0x000, 0, -256, -8),
  };
  const l1tt::InputFrame frame = l1tt::make_input_frame(l1tt::kData, 0xA53, stubs);

  // 0xBC, type 00, event 0xA53, count 3, CRC over the header and slots 1 to 15
  std::array<uint64_t, 16> want = check::input_slots(0, 0xA53, stubs);
  header_fields(report, "data frame", frame.slot[0], 0, 0xA53, 3);
  report.equal_hex("data frame header word", frame.slot[0], want[0]);
  report.equal_hex("data frame crc 9:0", frame.slot[0] & 0x3FF, check::input_crc(want));
  for (int s = 1; s < 16; ++s)
    report.equal_hex("data frame slot " + std::to_string(s), frame.slot[s], want[s]);

  // full frame, event 4095
  std::vector<uint64_t> full;
  for (int s = 1; s <= 15; ++s) full.push_back(check::stub(s % 11, 100 * s, 2 * s, -8 * s, s - 8));
  const l1tt::InputFrame frame15 = l1tt::make_input_frame(l1tt::kData, 0xFFF, full);
  want = check::input_slots(0, 0xFFF, full);
  header_fields(report, "15-stub frame", frame15.slot[0], 0, 0xFFF, 15);
  for (int s = 0; s < 16; ++s)
    report.equal_hex("15-stub frame slot " + std::to_string(s), frame15.slot[s], want[s]);

  // empty data frame
  const l1tt::InputFrame empty = l1tt::make_input_frame(l1tt::kData, 7, {});
  want = check::input_slots(0, 7, {});
  for (int s = 0; s < 16; ++s)
    report.equal_hex("empty data frame slot " + std::to_string(s), empty.slot[s], want[s]);
}

void test_frames(Report& report) {
  // counter test frame of event 0x2C7: slot k is 0x2C7*16 + k = 0x2C70 + k
  const std::vector<uint64_t> ignored = {check::stub(1, 1, 1, 1, 1)};
  const l1tt::InputFrame counter = l1tt::make_input_frame(l1tt::kCounter, 0x2C7, ignored);
  std::array<uint64_t, 16> want{};
  want[0] = check::input_header(1, 0x2C7, 15);
  for (int k = 1; k < 16; ++k) want[k] = 0x2C70 + k;
  want[0] |= check::input_crc(want);
  header_fields(report, "counter frame", counter.slot[0], 1, 0x2C7, 15);
  for (int s = 0; s < 16; ++s)
    report.equal_hex("counter frame slot " + std::to_string(s), counter.slot[s], want[s]);

  // event 4095 makes the counter use bits 15:4 in full: 0xFFF0 + k
  const l1tt::InputFrame counter_top = l1tt::make_input_frame(l1tt::kCounter, 0xFFF, {});
  report.equal_hex("counter frame event 4095 slot 15", counter_top.slot[15], 0xFFFF);
  report.equal_hex("counter frame event 4095 slot 1", counter_top.slot[1], 0xFFF1);

  // identity test frame, source id 0x5C: every slot is {20'hA5C3E, 8'h00, 8'h5C}
  const l1tt::InputFrame identity = l1tt::make_input_frame(l1tt::kIdentity, 0x010, ignored, 0x5C);
  want = {};
  want[0] = check::input_header(2, 0x010, 15);
  for (int k = 1; k < 16; ++k) want[k] = 0xA5C3E005Cull;
  want[0] |= check::input_crc(want);
  header_fields(report, "identity frame", identity.slot[0], 2, 0x010, 15);
  for (int s = 0; s < 16; ++s)
    report.equal_hex("identity frame slot " + std::to_string(s), identity.slot[s], want[s]);

  // idle frame: count 0, all slots zero
  const l1tt::InputFrame idle = l1tt::make_input_frame(l1tt::kIdle, 0x800, ignored);
  want = {};
  want[0] = check::input_header(3, 0x800, 0);
  want[0] |= check::input_crc(want);
  header_fields(report, "idle frame", idle.slot[0], 3, 0x800, 0);
  for (int s = 0; s < 16; ++s)
    report.equal_hex("idle frame slot " + std::to_string(s), idle.slot[s], want[s]);
}

void output_header_fields(Report& report, const std::string& name, uint64_t header, int type,
                          int event, int count) {
  report.equal_hex(name + " sync 63:56", header >> 56, 0xBC);
  report.equal(name + " type 55:54", static_cast<int64_t>((header >> 54) & 3), type);
  report.equal_hex(name + " event 53:42", (header >> 42) & 0xFFF, static_cast<uint64_t>(event));
  report.equal(name + " count 41:38", static_cast<int64_t>((header >> 38) & 0xF), count);
  report.equal_hex(name + " status, flags, bank and zero 37:16", (header >> 16) & 0x3FFFFF, 0);
}

void output_frames(Report& report) {
  // idle: type 11, count 0, seed words zero
  for (int link = 0; link < 2; ++link) {
    const std::string name = "output idle link " + std::to_string(link);
    const auto idle = l1tt::make_output_frame(l1tt::kIdle, 0x5E1, link, 0x33);
    output_header_fields(report, name, idle[0], 3, 0x5E1, 0);
    check::frame_equal(report, name, idle,
                       check::output_frame(check::output_header(3, 0x5E1, 0, 0, 0, 0), {}));
  }

  // counter: word k is {(E*16 + k)[31:0], ~(E*16 + k)[31:0]}, E = 0xABC gives 0xABC0 + k
  {
    const auto counter = l1tt::make_output_frame(l1tt::kCounter, 0xABC, 1);
    std::vector<uint64_t> seeds;
    for (uint64_t k = 1; k <= 11; ++k) {
      const uint64_t value = 0xABC0 + k;
      seeds.push_back((value << 32) | (~value & 0xFFFFFFFFull));
    }
    output_header_fields(report, "output counter", counter[0], 1, 0xABC, 11);
    report.equal_hex("output counter word 1 by hand", counter[1], 0x0000ABC1FFFF543Eull);
    check::frame_equal(report, "output counter", counter,
                       check::output_frame(check::output_header(1, 0xABC, 11, 0, 0, 0), seeds));
  }

  // identity: {16'h1D1D, 8'h00, board_id, 24'h0, 7'h0, link}
  for (int link = 0; link < 2; ++link) {
    const std::string name = "output identity link " + std::to_string(link);
    const auto identity = l1tt::make_output_frame(l1tt::kIdentity, 0x00F, link, 0xA7);
    const uint64_t word = 0x1D1D00A700000000ull | static_cast<uint64_t>(link);
    output_header_fields(report, name, identity[0], 2, 0x00F, 11);
    check::frame_equal(report, name, identity,
                       check::output_frame(check::output_header(2, 0x00F, 11, 0, 0, 0),
                                           std::vector<uint64_t>(11, word)));
  }
}

}  // namespace

int main() {
  Report report;
  report.group("input data frames", [&] { data_frames(report); });
  report.group("input test and idle frames", [&] { test_frames(report); });
  report.group("output frames", [&] { output_frames(report); });
  return report.finish();
}
