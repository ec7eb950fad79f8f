// Crossbar output port: queues, round robin, window and store
#include "checks.h"

using check::Report;

namespace {

// Every stub of these tests is in L2 and goes to port 1 only (outer port of engine 0).
// Its phi[11:6] is link*8 + slot/4 and the region table gives the low three bits,
// so the copy of (link, slot) carries region slot/4.
uint64_t outer_stub(int link, int slot) {
  return check::stub(1, (link << 9) | (slot << 4), 38, 5 * slot - 40, slot % 8 - 4);
}

struct Arrival {
  int link;
  int count;  // stubs in slots 1..count
};

check::Event port_event(int queues, const std::vector<Arrival>& arrivals, uint32_t mask = 1u << 1) {
  check::Event event;
  event.config.port_queues = queues;
  check::route_layer(event.tables, 1, mask);
  for (int p = 0; p < 64; ++p) event.tables.region[64 + p] = static_cast<uint8_t>(p & 7);
  for (const Arrival& a : arrivals)
    for (int s = 1; s <= a.count; ++s) event.stubs[a.link].push_back(outer_stub(a.link, s));
  event.number = 0x155;
  return event;
}

using Store = std::vector<std::pair<int, int>>;  // (link, slot) in store order

void store_equal(Report& report, const std::string& name, const std::vector<uint64_t>& got,
                 const Store& want) {
  report.equal(name + " store size", static_cast<int64_t>(got.size()),
               static_cast<int64_t>(want.size()));
  for (size_t n = 0; n < want.size(); ++n) {
    const auto [link, slot] = want[n];
    const uint64_t expected = check::copy(outer_stub(link, slot), link, slot, slot >> 2);
    report.equal_hex(name + " store " + std::to_string(n) + " (link " + std::to_string(link) +
                         " slot " + std::to_string(slot) + ")",
                     n < got.size() ? got[n] : ~0ull, expected);
  }
}

void port_counts(Report& report, const std::string& name, const l1tt::EventResult& result,
                 int port, int accepted, int truncated) {
  report.equal(name + " port " + std::to_string(port) + " accepted", result.counts.port_accepted[port],
               accepted);
  report.equal(name + " port " + std::to_string(port) + " truncated",
               result.counts.port_truncated[port], truncated);
}

// no inner copies, so both frames are empty data frames and only the flag tells
void frames_empty(Report& report, const std::string& name, const l1tt::EventResult& result,
                  int flags_merger0) {
  check::frame_equal(report, name + " frame 0", result.frame[0],
                     check::output_frame(check::output_header(0, 0x155, 0, 0, flags_merger0, 0), {}));
  check::frame_equal(report, name + " frame 1", result.frame[1],
                     check::output_frame(check::output_header(0, 0x155, 0, 0, 0, 0), {}));
}

// Six queues, one per tagger, every link's slot s in step s-1 (port_queues 6)

void single_queue(Report& report) {
  // One queue never holds more than one copy: slot s arrives in step s-1 and is
  // taken in step s.
  const auto result = port_event(6, {{0, 15}}).run();
  Store want;
  for (int s = 1; s <= 15; ++s) want.push_back({0, s});
  port_counts(report, "one link", result, 1, 15, 0);
  store_equal(report, "one link", result.port_store[1], want);
  frames_empty(report, "one link", result, 0);
  int others = 0;
  for (int port = 0; port < 24; ++port)
    if (port != 1) others += result.counts.port_accepted[port] + result.counts.port_truncated[port];
  report.equal("one link: no copies at other ports", others, 0);
}

void round_robin_skip(Report& report) {
  // Links 0 and 3, four stubs each. rr jumps past the empty queues to q+1.
  //  step  rr  queues before take   taken    rr after
  //   0    0   -                    -        0         (arbitration before push)
  //   1    0   q0:s1  q3:s1         l0 s1    1
  //   2    1   q0:s2  q3:s1 s2      l3 s1    4
  //   3    4   q0:s2 s3 q3:s2 s3    l0 s2    1
  //   4    1   ...                  l3 s2    4
  //   5..8 alternate                l0 s3, l3 s3, l0 s4, l3 s4
  // An rr that only stepped by one would take l3 twice at steps 2 and 3.
  const auto result = port_event(6, {{0, 4}, {3, 4}}).run();
  port_counts(report, "links 0 and 3", result, 1, 8, 0);
  store_equal(report, "links 0 and 3", result.port_store[1],
              {{0, 1}, {3, 1}, {0, 2}, {3, 2}, {0, 3}, {3, 3}, {0, 4}, {3, 4}});
  frames_empty(report, "links 0 and 3", result, 0);
}

void queue_full(Report& report) {
  // Links 1 to 5 send slots 1 to 3 and link 0 sends slots 1 to 15, 30 copies.
  // q0 length after the push of each step (depth 8):
  //  step  taken     q0 after push           note
  //   0    -         s1                      1
  //   1    l0 s1     s2                      1
  //   2    l1 s1     s2 s3                   2
  //   3..6 l2..l5 s1 s2..s7                  6
  //   7    l0 s2     s3..s8                  6
  //   8    l1 s2     s3..s9                  7
  //   9    l2 s2     s3..s10                 8
  //  10    l3 s2     s3..s10                 s11 dropped
  //  11    l4 s2     s3..s10                 s12 dropped
  //  12    l5 s2     s3..s10                 s13 dropped
  //  13    l0 s3     s4..s10 s14             8
  //  14    l1 s3     s4..s10 s14             s15 dropped
  //  15..18 l2..l5 s3
  //  19..26 l0 s4..s10, s14                  empty after step 26
  // 26 accepted, 4 truncated. With a deeper queue all 30 would be taken by step 30.
  const auto result = port_event(6, {{0, 15}, {1, 3}, {2, 3}, {3, 3}, {4, 3}, {5, 3}}).run();
  Store want;
  for (int s = 1; s <= 3; ++s)
    for (int link = 0; link < 6; ++link) want.push_back({link, s});
  for (int s : {4, 5, 6, 7, 8, 9, 10, 14}) want.push_back({0, s});
  port_counts(report, "queue full", result, 1, 26, 4);
  store_equal(report, "queue full", result.port_store[1], want);
  frames_empty(report, "queue full", result, check::kCopy);
}

void queue_depth_four(Report& report) {
  // The same arrivals with Config.queue_depth 4:
  //  step  taken     q0 after push      note
  //   4    l3 s1     s2..s5             4
  //   5, 6 l4, l5 s1                    s6, s7 dropped
  //   7    l0 s2     s3 s4 s5 s8
  //   8-12 l1..l5 s2                    s9..s13 dropped
  //  13    l0 s3     s4 s5 s8 s14
  //  14    l1 s3                        s15 dropped
  //  15-18 l2..l5 s3, then 19-22 l0 s4 s5 s8 s14
  // 22 accepted, 8 truncated.
  check::Event event = port_event(6, {{0, 15}, {1, 3}, {2, 3}, {3, 3}, {4, 3}, {5, 3}});
  event.config.queue_depth = 4;
  const auto result = event.run();
  Store want;
  for (int s = 1; s <= 3; ++s)
    for (int link = 0; link < 6; ++link) want.push_back({link, s});
  for (int s : {4, 5, 8, 14}) want.push_back({0, s});
  port_counts(report, "depth 4", result, 1, 22, 8);
  store_equal(report, "depth 4", result.port_store[1], want);
}

void three_links_full(Report& report) {
  // Links 0 to 2, 15 stubs each. In-step drops (queue at 8 when a copy arrives):
  //   q0 drops s13 (step 12) and s15 (step 14)
  //   q1 drops s13 (step 12) and s14 (step 13)
  //   q2 drops s12 (step 11), s14 (step 13) and s15 (step 14)
  // Steps 1 to 31 take q0, q1, q2 in turn: q0 gives s1..s11, q1 and q2 s1..s10.
  // The 7 copies still queued after step 31 are dropped. 31 accepted, 14 truncated.
  const auto result = port_event(6, {{0, 15}, {1, 15}, {2, 15}}).run();
  Store want;
  for (int s = 1; s <= 10; ++s)
    for (int link = 0; link < 3; ++link) want.push_back({link, s});
  want.push_back({0, 11});
  port_counts(report, "three links full", result, 1, 31, 14);
  store_equal(report, "three links full", result.port_store[1], want);
  frames_empty(report, "three links full", result, check::kCopy);
}

void six_links_full(Report& report) {
  // 90 copies. Nothing is taken in step 0, one copy in each of steps 1 to 31, so the
  // store never reaches its 32 entries. Store index n holds link n%6, slot n/6+1.
  const auto result = port_event(6, {{0, 15}, {1, 15}, {2, 15}, {3, 15}, {4, 15}, {5, 15}}).run();
  Store want;
  for (int n = 0; n < 31; ++n) want.push_back({n % 6, n / 6 + 1});
  port_counts(report, "six links full", result, 1, 31, 59);
  store_equal(report, "six links full", result.port_store[1], want);
  frames_empty(report, "six links full", result, check::kCopy);
}

void several_ports(Report& report) {
  // The same copies to ports 0, 1 and 23: each port arbitrates on its own and
  // ends with the same store. Port 23 belongs to engine 11, so merger 1 flags it.
  const uint32_t mask = (1u << 0) | (1u << 1) | (1u << 23);
  const auto result = port_event(6, {{0, 15}, {1, 15}, {2, 15}}, mask).run();
  Store want;
  for (int s = 1; s <= 10; ++s)
    for (int link = 0; link < 3; ++link) want.push_back({link, s});
  want.push_back({0, 11});
  for (int port : {0, 1, 23}) {
    port_counts(report, "three ports", result, port, 31, 14);
    store_equal(report, "three ports, port " + std::to_string(port), result.port_store[port], want);
  }
  report.equal_hex("three ports: merger 0 trunc_copy", (result.frame[0][0] >> 25) & 1, 1);
  report.equal_hex("three ports: merger 1 trunc_copy", (result.frame[1][0] >> 25) & 1, 1);
}

void fresh_each_event(Report& report) {
  // rr, queues and store start empty in every event, so an event that follows a
  // full one gives the same store as when it runs first
  const check::Event light = port_event(6, {{0, 4}, {3, 4}});
  const auto first = light.run();
  port_event(6, {{0, 15}, {1, 15}, {2, 15}, {3, 15}, {4, 15}, {5, 15}}).run();
  const auto again = light.run();
  report.expect(first.port_store[1] == again.port_store[1], "event after a full event: same store");
  report.equal("event after a full event: accepted", again.counts.port_accepted[1], 8);
  report.equal("event after a full event: truncated", again.counts.port_truncated[1], 0);
}

}  // namespace

int main() {
  Report report;
  report.group("six queues: single queue", [&] { single_queue(report); });
  report.group("six queues: round robin skip", [&] { round_robin_skip(report); });
  report.group("six queues: queue full", [&] { queue_full(report); });
  report.group("six queues: queue depth 4", [&] { queue_depth_four(report); });
  report.group("six queues: three links full", [&] { three_links_full(report); });
  report.group("six queues: six links full", [&] { six_links_full(report); });
  report.group("six queues: several ports", [&] { several_ports(report); });
  report.group("six queues: fresh state each event", [&] { fresh_each_event(report); });
  return report.finish();
}
