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
  // The same arrivals with Config.queue_depth 4. Step 2m+1 again takes copy m
  // of queue 0.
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


// Three shared queues, taggers 2q and 2q+1 in queue q, slot s of link l in step
// 2s-2+(l mod 2) (port_queues 3, as built)

// The stub's phi carries its own link and slot, so a copy whose fields name the
// other tagger of the pair shows up here whatever store order is expected.
void fields_own(Report& report, const std::string& name, const std::vector<uint64_t>& store) {
  int wrong = 0;
  for (uint64_t word : store) {
    const int phi = check::stub_phi(word);
    const int link = static_cast<int>((word >> 36) & 7);
    const int slot = static_cast<int>((word >> 32) & 0xF);
    if (link != phi >> 9 || slot != ((phi >> 4) & 0xF)) ++wrong;
  }
  report.equal(name + ": copies whose link or slot field is not their own", wrong, 0);
}

void shared_pair(Report& report) {
  // Link 0 with six stubs and link 1 with four, both in queue 0.
  //  step  taken     pushed    q0 after
  //   0    -         l0 s1     l0 s1
  //   1    l0 s1     l1 s1     l1 s1
  //   2    l1 s1     l0 s2     l0 s2
  //   3..7 one in, one out, alternating links
  //   8    l1 s4     l0 s5     l0 s5
  //   9    l0 s5     -         -
  //  10    -         l0 s6     l0 s6
  //  11    l0 s6     -         -
  // 10 accepted, 0 truncated. The queue never holds more than one copy.
  const auto result = port_event(3, {{0, 6}, {1, 4}}).run();
  port_counts(report, "pair", result, 1, 10, 0);
  store_equal(report, "pair", result.port_store[1],
              {{0, 1}, {1, 1}, {0, 2}, {1, 2}, {0, 3}, {1, 3}, {0, 4}, {1, 4}, {0, 5}, {0, 6}});
  fields_own(report, "pair", result.port_store[1]);
  frames_empty(report, "pair", result, 0);
}

void shared_round_robin(Report& report) {
  // Links 0 (3 stubs), 1 (2), 3 (3) and 4 (5). Queue 1 holds link 3 only, so it
  // runs dry first and the arbiter skips it. Queues as found by the take:
  //  step  rr  q0              q1     q2              taken   rr after
  //   0    0   -               -      -               -       0
  //   1    0   l0s1            -      l4s1            l0 s1   1
  //   2    1   l1s1            l3s1   l4s1            l3 s1   2
  //   3    2   l1s1 l0s2       -      l4s1 l4s2       l4 s1   0
  //   4    0   l1s1 l0s2 l1s2  l3s2   l4s2            l1 s1   1
  //   5    1   l0s2 l1s2 l0s3  l3s2   l4s2 l4s3       l3 s2   2
  //   6    2   l0s2 l1s2 l0s3  l3s3   l4s2 l4s3       l4 s2   0
  //   7    0   l0s2 l1s2 l0s3  l3s3   l4s3 l4s4       l0 s2   1
  //   8    1   l1s2 l0s3       l3s3   l4s3 l4s4       l3 s3   2
  //   9    2   l1s2 l0s3       -      l4s3 l4s4 l4s5  l4 s3   0
  //  10    0   l1s2 l0s3       -      l4s4 l4s5       l1 s2   1
  //  11    1   l0s3            -      l4s4 l4s5       l4 s4   0   q1 empty
  //  12    0   l0s3            -      l4s5            l0 s3   1
  //  13    1   -               -      l4s5            l4 s5   0
  // 13 accepted, 0 truncated. An rr that stepped by one in step 11 would take
  // l4 s5 before l0 s3.
  const auto result = port_event(3, {{0, 3}, {1, 2}, {3, 3}, {4, 5}}).run();
  port_counts(report, "three queues", result, 1, 13, 0);
  store_equal(report, "three queues", result.port_store[1],
              {{0, 1}, {3, 1}, {4, 1}, {1, 1}, {3, 2}, {4, 2}, {0, 2},
               {3, 3}, {4, 3}, {1, 2}, {4, 4}, {0, 3}, {4, 5}});
  fields_own(report, "three queues", result.port_store[1]);
  frames_empty(report, "three queues", result, 0);
}

// Links 0 to 2 full: queue 0 gets a copy in every step 0 to 29 (l0 in even
// steps, l1 in odd ones) and queue 1 one in every even step 0 to 28. Queue 2
// stays empty, so the arbiter takes queue 0 in odd steps and queue 1 in even
// steps from 2 on. Queue 1 is taken in the step after each push and never
// holds more than one copy. Queue 0 gains one copy every two steps.
void shared_queue_full(Report& report) {
  // Depth 8. Queue 0 hands out its copies in push order, l0 s1, l1 s1, l0 s2, ...
  // so step 2m+1 takes its copy m.
  //  step  taken     q0 push   q0 length after   note
  //   0    -         l0 s1     1
  //   1    l0 s1     l1 s1     1
  //   2    l2 s1     l0 s2     2
  //  2m    l2 s m    l0 s m+1  m+1
  //  2m+1  q0        l1 s m+1  m+1
  //  14    l2 s7     l0 s8     8                 full
  //  15    l1 s4     l1 s8     8
  //  16    l2 s8     -         8                 l0 s9 dropped
  //  17    l0 s5     l1 s9     8
  //  28    l2 s14    -         8                 l0 s15 dropped
  //  29    l0 s8     l1 s15    8
  //  30    l2 s15    -         8
  //  31    l1 s8     -         7                 l1 s9 to s15 left
  // Every l0 copy from s9 on (steps 16 to 28) is dropped, 7 in all. Queue 0 is
  // taken 16 times, up to l1 s8, and 7 copies are left after step 31.
  // 31 accepted, 7 + 7 = 14 truncated.
  const auto result = port_event(3, {{0, 15}, {1, 15}, {2, 15}}).run();
  Store want;
  for (int n = 0; n < 31; ++n) {
    const int i = n / 2;
    want.push_back(n % 2 ? std::make_pair(2, (n + 1) / 2) : std::make_pair(i % 2, i / 2 + 1));
  }
  port_counts(report, "shared queue full", result, 1, 31, 14);
  store_equal(report, "shared queue full", result.port_store[1], want);
  fields_own(report, "shared queue full", result.port_store[1]);
  frames_empty(report, "shared queue full", result, check::kCopy);
}

void shared_depth_four(Report& report) {
  // The same arrivals with Config.queue_depth 4. Step 2m+1 again takes copy m
  // of queue 0.
  //  step  taken     q0 push    q0 length   note
  //   6    l2 s3     l0 s4      4           full
  //   7    l1 s2     l1 s4      4
  //   8    l2 s4     -          4           l0 s5 dropped
  //   9    l0 s3     l1 s5      4
  //  2m    l2 s m    -          4           l0 s m+1 dropped, up to s15 in step 28
  //  2m+1  q0        l1 s m+1   4
  //  31    l1 s12    -          3           l1 s13 to s15 left
  // Queue 0 pushes l0 s1 to s4 and l1 s1 to s15 (19) and drops l0 s5 to s15 (11).
  // Its 16 takes are l0 s1, l1 s1, ... l0 s4, l1 s4, then l1 s5 to l1 s12.
  // 31 accepted, 11 + 3 = 14 truncated.
  check::Event event = port_event(3, {{0, 15}, {1, 15}, {2, 15}});
  event.config.queue_depth = 4;
  const auto result = event.run();
  Store want;
  for (int n = 0; n < 31; ++n) {
    const int i = n / 2;
    if (n % 2) want.push_back({2, (n + 1) / 2});
    else if (i < 7) want.push_back({i % 2, i / 2 + 1});
    else want.push_back({1, i - 3});
  }
  port_counts(report, "shared depth 4", result, 1, 31, 14);
  store_equal(report, "shared depth 4", result.port_store[1], want);
  fields_own(report, "shared depth 4", result.port_store[1]);
  frames_empty(report, "shared depth 4", result, check::kCopy);
}

void shared_six_links_full(Report& report) {
  // 90 copies, one into every queue in each of steps 0 to 29. No queue is empty
  // after step 0, so the arbiter takes q0, q1, q2 in turn: q0 in steps 1, 4, ...
  // 31 (11 takes), q1 in 2, 5, ... 29 and q2 in 3, 6, ... 30 (10 each). Each
  // queue gains two copies every three steps and fills at depth 8:
  //  queue  full after step  dropped in steps                         dropped  left
  //  q0     11               12 14 15 17 18 20 21 23 24 26 27 29      12       7
  //  q1     10               12 13 15 16 18 19 21 22 24 25 27 28      12       8
  //  q2     10               11 13 14 16 17 19 20 22 23 25 26 28 29   13       7
  // The drops come after the copies that are taken, so store index n holds the
  // (n/3)-th copy of queue n%3: link 2q + (n/3)%2, slot n/6 + 1.
  // 31 accepted, 37 dropped and 22 left, 59 truncated.
  const auto result = port_event(3, {{0, 15}, {1, 15}, {2, 15}, {3, 15}, {4, 15}, {5, 15}}).run();
  Store want;
  for (int n = 0; n < 31; ++n) want.push_back({2 * (n % 3) + (n / 3) % 2, n / 6 + 1});
  port_counts(report, "shared six links full", result, 1, 31, 59);
  store_equal(report, "shared six links full", result.port_store[1], want);
  fields_own(report, "shared six links full", result.port_store[1]);
  frames_empty(report, "shared six links full", result, check::kCopy);
}

void shared_last_slot(Report& report) {
  // Link 0 with one stub, links 1 and 3 full. Slot 15 of an odd link arrives in
  // step 29.
  //  step  rr  taken    pushed
  //   0    0   -        l0 s1
  //   1    0   l0 s1    l1 s1, l3 s1
  //   2    1   l3 s1    -
  //   3    2   l1 s1    l1 s2, l3 s2      q2 empty
  //  2k    1   l3 s k   -
  //  2k+1  2   l1 s k   l1 s k+1, l3 s k+1
  //  29    2   l1 s14   l1 s15, l3 s15
  //  30    1   l3 s15   -
  //  31    2   l1 s15   -                 last step of the window
  // 31 accepted, 0 truncated.
  const auto result = port_event(3, {{0, 1}, {1, 15}, {3, 15}}).run();
  Store want = {{0, 1}};
  for (int k = 1; k <= 15; ++k) {
    want.push_back({3, k});
    want.push_back({1, k});
  }
  port_counts(report, "last odd slot", result, 1, 31, 0);
  store_equal(report, "last odd slot", result.port_store[1], want);
  fields_own(report, "last odd slot", result.port_store[1]);
  frames_empty(report, "last odd slot", result, 0);
}

void shared_window_end(Report& report) {
  // Links 1, 3 and 5 full: three copies in every odd step 1 to 29, none in even
  // steps. Step 1 finds the queues empty, then steps 2 to 31 take q0, q1, q2 in
  // turn, ten copies each (slots 1 to 10). A queue gains one copy every two steps
  // and loses one every three, so none holds more than six and nothing is dropped
  // at depth 8:
  //  queue  taken in steps    length after step 27   after step 29
  //  q0     2, 5, ... 29      14 - 9 = 5              15 - 10 = 5
  //  q1     3, 6, ... 30      14 - 9 = 5              15 - 9 = 6
  //  q2     4, 7, ... 31      14 - 8 = 6              15 - 9 = 6
  // Slots 11 to 15 of each link are still queued after step 31. 30 accepted,
  // 15 truncated.
  const auto result = port_event(3, {{1, 15}, {3, 15}, {5, 15}}).run();
  Store want;
  for (int n = 0; n < 30; ++n) want.push_back({2 * (n % 3) + 1, n / 3 + 1});
  port_counts(report, "window end", result, 1, 30, 15);
  store_equal(report, "window end", result.port_store[1], want);
  fields_own(report, "window end", result.port_store[1]);
  frames_empty(report, "window end", result, check::kCopy);
}

void shared_fresh_each_event(Report& report) {
  const check::Event light = port_event(3, {{0, 3}, {1, 2}, {3, 3}, {4, 5}});
  const auto first = light.run();
  port_event(3, {{0, 15}, {1, 15}, {2, 15}, {3, 15}, {4, 15}, {5, 15}}).run();
  const auto again = light.run();
  report.expect(first.port_store[1] == again.port_store[1], "shared, event after a full event: same store");
  report.equal("shared, event after a full event: accepted", again.counts.port_accepted[1], 13);
  report.equal("shared, event after a full event: truncated", again.counts.port_truncated[1], 0);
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
  report.group("shared: pair in one queue", [&] { shared_pair(report); });
  report.group("shared: round robin over three", [&] { shared_round_robin(report); });
  report.group("shared: queue full", [&] { shared_queue_full(report); });
  report.group("shared: queue depth 4", [&] { shared_depth_four(report); });
  report.group("shared: six links full", [&] { shared_six_links_full(report); });
  report.group("shared: last odd slot", [&] { shared_last_slot(report); });
  report.group("shared: window end", [&] { shared_window_end(report); });
  report.group("shared: fresh state each event", [&] { shared_fresh_each_event(report); });
  return report.finish();
}
