// Released links, frame types, link status and the tagger lookups
#include "checks.h"

using check::Report;

namespace {

constexpr int kEvent = 0x010;

// L1 stubs to port 0, L2 stubs to port 1, every pair compatible, zero inverse dr
check::Event engine0_event() {
  check::Event event;
  check::route_layer(event.tables, 0, 1u << 0);
  check::route_layer(event.tables, 1, 1u << 1);
  event.tables.window[0].fill(check::kWindowAll);
  event.number = kEvent;
  return event;
}

uint64_t inner_stub(int link) { return check::stub(0, 0x100 + link, 25, 2 * link - 5, 0); }

uint64_t seed(int inner_link, int outer_link, int outer_slot) {
  const uint64_t i = inner_stub(inner_link);
  return check::seed(0, inner_link, 1, outer_link, outer_slot, 0, check::stub_phi(i), check::stub_z(i), 0);
}

void released_mask(Report& report) {
  // Inner stubs in slot 1 of links 0 to 4, the outer stub in slot 1 of link 5.
  // Link 2 is not released. Even links send slot 1 in step 0 and odd links in
  // step 1, into queue link/2:
  //  step  rr  taken   pushed             rr after
  //   0    0   -       q0 l0, q2 l4       0
  //   1    0   l0      q0 l1, q1 l3       1
  //   2    1   l3      -                  2
  //   3    2   l4      -                  0
  //   4    0   l1      -                  1
  // The one outer copy hits every inner copy, so the seeds follow the inner store.
  check::Event event = engine0_event();
  for (int link = 0; link < 5; ++link) event.stubs[link].push_back(inner_stub(link));
  event.stubs[5].push_back(check::stub(1, 0x900, 38, 0, 0));
  event.released = 0x3F & ~(1 << 2);
  event.status = 0x0C0;  // link 3 code 11
  const auto result = event.run();
  report.equal("link 2 held: inner accepted", result.counts.port_accepted[0], 4);
  const int released[6] = {1, 1, 0, 1, 1, 1};
  for (int link = 0; link < 6; ++link)
    report.equal("link 2 held: stubs released on link " + std::to_string(link),
                 result.counts.stubs_released[link], released[link]);
  check::frame_equal(report, "link 2 held frame 0", result.frame[0],
                     check::output_frame(check::output_header(0, kEvent, 4, 0x0C0, 0, 0),
                                         {seed(0, 5, 1), seed(3, 5, 1), seed(4, 5, 1), seed(1, 5, 1)}));

  // without link 5 no outer copy, so no pairs
  event.released = 0x1F;
  const auto no_outer = event.run();
  report.equal("link 5 held: pairs", no_outer.counts.pairs[0], 0);
  report.equal("link 5 held: stubs released on link 5", no_outer.counts.stubs_released[5], 0);
  check::frame_equal(report, "link 5 held frame 0", no_outer.frame[0],
                     check::output_frame(check::output_header(0, kEvent, 0, 0x0C0, 0, 0), {}));

  // nothing released: two empty data frames that still carry the status
  event.released = 0;
  event.status = 0x555;
  const auto none = event.run();
  for (int m = 0; m < 2; ++m)
    check::frame_equal(report, "nothing released frame " + std::to_string(m), none.frame[m],
                       check::output_frame(check::output_header(0, kEvent, 0, 0x555, 0, 0), {}));
}

void frame_types(Report& report) {
  // Link 1 sends an idle frame, link 3 a counter test frame and link 4 an identity
  // test frame, all with their released bit set. Counter words (0x100 + k) decode as
  // L1 stubs and identity words (0xA5C3E00xx) as D5 stubs, and both layers are routed
  // to port 0, so a released test frame would show up there.
  check::Event event = engine0_event();
  check::route_layer(event.tables, 10, 1u << 0);
  event.stubs[0].push_back(inner_stub(0));
  event.stubs[2].push_back(inner_stub(2));
  event.stubs[5].push_back(check::stub(1, 0x900, 38, 0, 0));
  auto inputs = event.inputs();

  std::array<uint64_t, 16> counter{};
  counter[0] = check::input_header(1, kEvent, 15);
  for (int k = 1; k < 16; ++k) counter[k] = kEvent * 16 + k;
  counter[0] |= check::input_crc(counter);
  std::array<uint64_t, 16> identity{};
  identity[0] = check::input_header(2, kEvent, 15);
  for (int k = 1; k < 16; ++k) identity[k] = 0xA5C3E0004ull;
  identity[0] |= check::input_crc(identity);
  std::array<uint64_t, 16> idle{};
  idle[0] = check::input_header(3, kEvent, 0);
  idle[0] |= check::input_crc(idle);
  inputs[1].slot = idle;
  inputs[3].slot = counter;
  inputs[4].slot = identity;

  const auto result = l1tt::process_event(event.config, event.tables, 0, kEvent, inputs, 0x3F, 0x000);
  report.equal("test frames: inner accepted", result.counts.port_accepted[0], 2);
  report.equal("test frames: inner truncated", result.counts.port_truncated[0], 0);
  const int released[6] = {1, 0, 1, 0, 0, 1};
  for (int link = 0; link < 6; ++link)
    report.equal("test frames: stubs released on link " + std::to_string(link),
                 result.counts.stubs_released[link], released[link]);
  check::frame_equal(report, "test frames frame 0", result.frame[0],
                     check::output_frame(check::output_header(0, kEvent, 2, 0, 0, 0),
                                         {seed(0, 5, 1), seed(2, 5, 1)}));
}

void link_status(Report& report) {
  // codes of links 5 to 0: 11 10 01 00 10 11 = 0xE4B, in header bits 37:26 of both frames
  check::Event event = engine0_event();
  event.status = 0xE4B;
  const auto result = event.run();
  for (int m = 0; m < 2; ++m) {
    report.equal_hex("status field of frame " + std::to_string(m), (result.frame[m][0] >> 26) & 0xFFF, 0xE4B);
    check::frame_equal(report, "status frame " + std::to_string(m), result.frame[m],
                       check::output_frame(check::output_header(0, kEvent, 0, 0xE4B, 0, 0), {}));
  }
}

void count_bounds(Report& report) {
  // Link 0 says count 2 but slot 3 holds a stub as well: only slots 1 and 2 are
  // tagged. The header decodes as layer 11 (0xB) and layer 11 is routed to port 5,
  // so a tagged header would show up there.
  check::Event event = engine0_event();
  check::route_layer(event.tables, 11, 1u << 5);
  auto inputs = event.inputs();
  std::array<uint64_t, 16> slot{};
  slot[0] = check::input_header(0, kEvent, 2);
  slot[1] = check::stub(0, 0x101, 25, 1, 0);
  slot[2] = check::stub(0, 0x102, 25, 2, 0);
  slot[3] = check::stub(0, 0x103, 25, 3, 0);
  slot[0] |= check::input_crc(slot);
  inputs[0].slot = slot;
  const auto result = l1tt::process_event(event.config, event.tables, 0, kEvent, inputs, 0x3F, 0);
  report.equal("count 2: copies at port 0", result.counts.port_accepted[0], 2);
  report.equal("count 2: stubs released on link 0", result.counts.stubs_released[0], 2);
  report.equal("count 2: no header copy at port 5",
               result.counts.port_accepted[5] + result.counts.port_truncated[5], 0);
  report.equal("count 2: store size", static_cast<int64_t>(result.port_store[0].size()), 2);
  for (int s = 1; s <= 2 && s <= static_cast<int>(result.port_store[0].size()); ++s)
    report.equal_hex("count 2: store " + std::to_string(s - 1), result.port_store[0][s - 1],
                     check::copy(slot[s], 0, s, 0));
}

void tagger_lookup(Report& report) {
  // Barrel bins come from z[8:5] and disk bins from r[6:3]:
  //   L1, z -40 = 9'h1D8, bin 14    -> entry {0, 14} port 2
  //   L1, z 40, r 120, bin 1        -> entry {0, 1} empty ({0, 15} from r would give port 3)
  //   D1, r 45 = 7'b0101101, bin 5  -> entry {6, 5} port 12 ({6, 14} from z would give port 13)
  // Regions come from {layer, phi[11:6]}: phi 0xABC gives index 42.
  check::Event event;
  event.tables.layer_pair[0 * 16 + 14] = 1u << 2;
  event.tables.layer_pair[0 * 16 + 15] = 1u << 3;
  event.tables.layer_pair[6 * 16 + 5] = 1u << 12;
  event.tables.layer_pair[6 * 16 + 14] = 1u << 13;
  event.tables.region[0 * 64 + 42] = 3;
  event.tables.region[6 * 64 + 42] = 5;
  event.tables.region[6 * 64 + 0x3C] = 7;  // phi[5:0] of 0xABC, a wrong index
  const uint64_t barrel = check::stub(0, 0xABC, 25, -40, 2);
  const uint64_t barrel_out = check::stub(0, 0x123, 120, 40, 0);
  const uint64_t disk = check::stub(6, 0xABC, 45, -40, -2);
  event.stubs[1] = {barrel, barrel_out};
  event.stubs[4] = {check::stub(1, 0, 0, 0, 0), disk};
  event.number = kEvent;
  const auto result = event.run();
  const int accepted[4] = {1, 0, 1, 0};
  const int ports[4] = {2, 3, 12, 13};
  for (int n = 0; n < 4; ++n)
    report.equal("tagger: port " + std::to_string(ports[n]) + " accepted",
                 result.counts.port_accepted[ports[n]], accepted[n]);
  report.equal("tagger: port 2 store size", static_cast<int64_t>(result.port_store[2].size()), 1);
  if (!result.port_store[2].empty())
    report.equal_hex("tagger: barrel copy", result.port_store[2][0], check::copy(barrel, 1, 1, 3));
  report.equal("tagger: port 12 store size", static_cast<int64_t>(result.port_store[12].size()), 1);
  if (!result.port_store[12].empty())
    report.equal_hex("tagger: disk copy", result.port_store[12][0], check::copy(disk, 4, 2, 5));
  int total = 0;
  for (int port = 0; port < 24; ++port) total += result.counts.port_accepted[port];
  report.equal("tagger: copies in all", total, 2);
}

}  // namespace

int main() {
  Report report;
  report.group("released mask", [&] { released_mask(report); });
  report.group("non-data frames", [&] { frame_types(report); });
  report.group("link status", [&] { link_status(report); });
  report.group("count bounds the tagged slots", [&] { count_bounds(report); });
  report.group("tagger lookups", [&] { tagger_lookup(report); });
  return report.finish();
}
