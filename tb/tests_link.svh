// Tests of the output test frames, lock loss after bad headers and a runt clock pulse

// ------------------------------------------------------------------
// output frames of fixed contents, built here from the output frame format

function automatic logic [15:0] crc16_bit(input logic [15:0] crc, input logic data_bit);
  logic feedback;
  feedback = crc[15] ^ data_bit;
  crc = {crc[14:0], 1'b0};
  return feedback ? crc ^ 16'h1021 : crc;
endfunction

function automatic logic [11:0][63:0] fixed_frame(input int frame_type, input logic [11:0] number, input int link,
                                                  input logic [7:0] board);
  logic [11:0][63:0] words;
  logic [31:0] value;
  logic [15:0] crc;
  words = '0;
  for (int k = 1; k < 12; k++) begin
    value = {16'd0, number, 4'd0} + 32'(k);
    if (frame_type == TYPE_COUNTER) words[k] = {value, ~value};
    if (frame_type == TYPE_IDENTITY) words[k] = {16'h1D1D, 8'h00, board, 24'h000000, 7'h00, 1'(link)};
  end
  words[0] = {8'hBC, 2'(frame_type), number, frame_type == TYPE_IDLE ? 4'd0 : 4'd11, 38'd0};
  crc = 16'hFFFF;
  for (int b = 63; b >= 16; b--) crc = crc16_bit(crc, words[0][b]);
  for (int w = 1; w < 12; w++)
    for (int b = 63; b >= 0; b--) crc = crc16_bit(crc, words[w][b]);
  words[0][15:0] = crc;
  return words;
endfunction

function automatic bit frame_equal(input int m, input logic [11:0][63:0] words);
  for (int w = 0; w < 12; w++) if (out_words[m][w] != words[w]) return 1'b0;
  return 1'b1;
endfunction

// TX_TYPE writes as the host samples them, with their core cycle
localparam int TX_WRITES = 16;
longint      tx_write_cycle [TX_WRITES];
logic [15:0] tx_write_value [TX_WRITES];
int          tx_writes = 0;
bit          tx_check_on = 1'b0;
int          tx_checked [2][4];
int          tx_unsure = 0;
longint      tx_lost [2];

always @(posedge dut.core_clk)
  if (dut.u_core.u_host.u_spi.req && dut.u_core.u_host.u_spi.req_we
      && dut.u_core.u_host.u_spi.req_addr == REG_TX_TYPE && tx_writes < TX_WRITES) begin
    tx_write_cycle[tx_writes] = core_cycle;
    tx_write_value[tx_writes] = dut.u_core.u_host.u_spi.req_wdata[15:0];
    tx_writes++;
  end

task automatic tx_check_start();
  for (int m = 0; m < 2; m++)
    for (int t = 0; t < 4; t++) tx_checked[m][t] = 0;
  tx_writes = 1;
  tx_write_cycle[0] = 0;
  tx_write_value[0] = 16'h0000;
  tx_lost = out_lost_frames;
  tx_check_on = 1'b1;
endtask

// The type register applies to events whose seeds_ready (cycle 89) comes
// after the write. The host takes a write three cycles after its request, so
// a request from four cycles before to one cycle after seeds_ready may go
// either way, and the frame may then follow the old or the new value.
task automatic tx_check_frame(input int m);
  int number;
  int frame_type;
  longint ready;
  logic [15:0] older;
  logic [15:0] newer;
  bit unsure;
  int expected_type [2];
  logic [11:0][63:0] expected [2];
  bit agrees [2];
  int differing;
  int shown;
  number = int'(out_words[m][0][53:42]);
  frame_type = int'(out_words[m][0][55:54]);
  ready = phase0_cycle[number] + 89;
  older = tx_write_value[0];
  unsure = 1'b0;
  for (int i = 1; i < tx_writes; i++) begin
    if (tx_write_cycle[i] < ready - 4) older = tx_write_value[i];
    else if (tx_write_cycle[i] <= ready + 1 && !unsure) begin
      unsure = 1'b1;
      newer = tx_write_value[i];
    end
  end
  if (!unsure) newer = older;
  if (unsure) tx_unsure++;

  for (int v = 0; v < 2; v++) begin
    expected_type[v] = int'(m == 0 ? (v == 0 ? older[1:0] : newer[1:0]) : (v == 0 ? older[3:2] : newer[3:2]));
    expected[v] = fixed_frame(expected_type[v], 12'(number), m, v == 0 ? older[15:8] : newer[15:8]);
    agrees[v] = expected_type[v] == frame_type && (frame_type == TYPE_DATA || frame_equal(m, expected[v]));
  end
  if (agrees[0] || agrees[1]) begin
    tx_checked[m][frame_type]++;
    return;
  end

  if (frame_type != expected_type[0] && frame_type != expected_type[1]) begin
    fail($sformatf("out %0d event %03x: frame type %0d, TX_TYPE %04x gives %0d", m, number, frame_type, older,
                   expected_type[0]));
    return;
  end
  // the first differing seed word says more than the CRC in the header
  differing = 0;
  shown = 0;
  for (int w = 11; w >= 0; w--)
    if (out_words[m][w] != expected[0][w]) begin
      differing++;
      if (w > 0 || shown == 0) shown = w;
    end
  fail($sformatf("out %0d event %03x: type %0d, %0d words differ, word %0d reads %016x, %016x expected (TX_TYPE %04x)",
                 m, number, frame_type, differing, shown, out_words[m][shown], expected[0][shown], older));
endtask

for (genvar m = 0; m < 2; m++) begin : g_tx_check
  always @(out_frames[m]) if (tx_check_on) tx_check_frame(m);
end

// TX_TYPE written over SPI, then count frames on link 0. The model's check
// of fixed frames takes the board id in force when a frame arrives, so a
// write that changes it must find no identity frame in flight.
task automatic tx_type_write(input logic [15:0] value, input int frames);
  board_id = int'(value[15:8]);
  reg_write(REG_TX_TYPE, 32'(value));
  wait_frames(0, frames, frames + 20);
endtask

// Run in both divider phases. Every frame of both links is checked against
// TX_TYPE, and the frame start joins the latency:all-runs comparison.
task automatic test_out_test_frames();
  logic [31:0] state;
  int wanted_phase;
  longint before0;
  longint before1;
  start_sources(6'h3F);
  bring_up();
  run_frames(10);
  reg_read(REG_STATUS, state);
  if (!state[7]) fail("STATUS: transmit divider phase not found");
  if ($value$plusargs("clkdivf_phase=%d", wanted_phase) && dut.u_clocks.u_tx_clkdiv.start_phase != wanted_phase)
    fail($sformatf("divider started in phase %0d, %0d requested", dut.u_clocks.u_tx_clkdiv.start_phase, wanted_phase));

  tx_check_start();
  tx_type_write(16'hA709, 20);
  tx_type_write(16'hA700, 8);
  tx_type_write(16'h5C06, 20);
  tx_type_write(16'h5C00, 8);
  tx_type_write(16'h5C0F, 12);
  before0 = data_frames[0];
  before1 = data_frames[1];
  tx_type_write(16'h0000, 16);
  expect_frames_checked(before0, before1, 10);

  for (int m = 0; m < 2; m++) begin
    $display("out_test_frames: out %0d checked %0d data, %0d counter, %0d identity, %0d idle frames", m,
             tx_checked[m][TYPE_DATA], tx_checked[m][TYPE_COUNTER], tx_checked[m][TYPE_IDENTITY],
             tx_checked[m][TYPE_IDLE]);
    if (tx_checked[m][TYPE_COUNTER] < 18 || tx_checked[m][TYPE_IDENTITY] < 18 || tx_checked[m][TYPE_IDLE] < 10)
      fail($sformatf("out %0d: too few test or idle frames matched their fixed contents", m));
  end
  if (out_lost_frames[0] != tx_lost[0] || out_lost_frames[1] != tx_lost[1])
    fail($sformatf("%0d and %0d output frames failed their sync or CRC", out_lost_frames[0] - tx_lost[0],
                   out_lost_frames[1] - tx_lost[1]));
  $display("out_test_frames: divider start phase %0d, %0d frames near a write accepted in either type",
           dut.u_clocks.u_tx_clkdiv.start_phase, tx_unsure);
endtask

// A board id written while an identity frame is being built. The request
// comes about three cycles after that event's seeds_ready, so the whole
// frame must keep the old board id and the next one must carry the new id.
task automatic test_out_board_id();
  logic [31:0] rdata;
  logic [7:0] status;
  int cycles;
  int target;
  start_sources(6'h3F);
  bring_up();
  run_frames(10);
  tx_check_start();
  tx_type_write(16'h3C08, 12);

  do @(negedge dut.core_clk); while (dut.u_core.tl_phase != 5'd27);
  target = (int'(dut.u_core.tl_event) - 2) & 'hFFF;
  bus_access_in_cycle(1'b1, REG_TX_TYPE, 32'h6B08, rdata, status, cycles);
  if (status != 8'h00) fail($sformatf("forced TX_TYPE write: status %02x", status));
  if (tx_write_cycle[tx_writes - 1] - (phase0_cycle[target] + 89) < 2)
    fail($sformatf("forced TX_TYPE write %0d cycles after seeds_ready of event %03x, 2 or more intended",
                   tx_write_cycle[tx_writes - 1] - (phase0_cycle[target] + 89), target));

  $display("out_board_id: TX_TYPE write requested %0d cycles after seeds_ready of event %03x",
           tx_write_cycle[tx_writes - 1] - (phase0_cycle[target] + 89), target);
  repeat (40) if (last_event[1] != target) @(out_frames[1]);
  if (last_event[1] != target) fail($sformatf("out 1: event %03x not received", target));
  board_id = 'h6B;
  wait_frames(1, 10, 30);
  if (tx_checked[1][TYPE_IDENTITY] < 18) fail("out 1: too few identity frames matched their fixed contents");
endtask

// ------------------------------------------------------------------
// link codes of one link, event by event from the log of out 0

task automatic wait_logged(input longint number, input int timeout_events);
  realtime limit;
  limit = $realtime + timeout_events * EVENT_PS;
  while (log_order[int'(number[11:0])] < 0 && $realtime < limit) #(EVENT_PS / 4.0);
  if (log_order[int'(number[11:0])] < 0) fail($sformatf("event %03x not seen at the output", number[11:0]));
endtask

function automatic logic [1:0] logged_code(input int link, input longint number);
  return log_status[int'(number[11:0])][2 * link +: 2];
endfunction

// Follows the link's codes from event first until it has given code 00 for
// eight events after its outage, and returns the first event of the rejoin.
// Events before outage have code 00, from outage on the link shows its
// flag, and code 01 once its lock has dropped.
task automatic follow_outage(input int link, input longint first, input longint outage, input int limit_events,
                             output longint rejoin);
  logic [1:0] code;
  rejoin = -1;
  for (longint number = first; number < outage + limit_events && (rejoin < 0 || number < rejoin + 8); number++) begin
    wait_logged(number, 20);
    if (log_order[int'(number[11:0])] < 0) break;
    if (log_type[int'(number[11:0])] != TYPE_DATA) begin
      fail($sformatf("event %03x: frame type %0d during the outage", number[11:0], log_type[int'(number[11:0])]));
      continue;
    end
    code = logged_code(link, number);
    if (number < outage || rejoin >= 0) begin
      if (code != 2'b00) fail($sformatf("event %03x: link %0d code %b, 00 expected", number[11:0], link, code));
    end else if (code == 2'b00) begin
      rejoin = number;
      if (number == outage) fail($sformatf("event %03x: link %0d code 00 in the first event of its outage",
                                           number[11:0], link));
    end else if (phase0_time[int'(number[11:0])] > lock_drop_time[link] && code != 2'b01) begin
      fail($sformatf("event %03x: link %0d code %b after its lock dropped, 01 expected", number[11:0], link, code));
    end
  end
  if (rejoin < 0) fail($sformatf("link %0d did not rejoin within %0d events", link, limit_events));
  else $display("link %0d: outage from event %03x, code 00 again from event %03x (%0d events)", link, outage[11:0],
                rejoin[11:0], rejoin - outage);
endtask

// low words of counters, which a test moves by a few counts only
task automatic read_counters_low(input int first, input int count, output logic [31:0] values [4]);
  for (int c = 0; c < count; c++) reg_read(24'(32'h010000 + 8 * (first + c)), values[c]);
endtask

// ------------------------------------------------------------------
// lock loss after two bad headers

// Headers of two events in a row are corrupted. The first bad header keeps
// the lock and the second drops it as its frame ends, so every release from
// there gives 01 until the link has trained and locked again. The event of
// the first bad header gives 10 when it is released before that, which
// takes a lead under one event period, and 01 otherwise.
task automatic header_loss_round(input int link, input int corrupt_bit, input logic [1:0] first_code,
                                 input string what);
  longint bad;
  longint rejoin;
  logic [31:0] counts_before [4];
  logic [31:0] counts_after [4];
  logic [31:0] taps [2];
  logic [31:0] link_status;
  realtime frame_end;
  realtime started;
  snapshot();
  read_counters_low(2 + 8 * link, 3, counts_before);
  reg_read(link_register(link, LINK_TAPS), taps[0]);
  expect_all_locked = 1'b0;
  forget_log();

  started = $realtime;
  bad = future_event(3);
  source_corrupt_bit[link] = corrupt_bit;
  source_corrupt_event[link] = bad;
  wait (source_current[link] == bad);
  source_corrupt_event[link] = bad + 1;
  wait (source_current[link] == bad + 1);
  source_corrupt_event[link] = -1;
  wait_logged(bad + 1, 20);
  reg_read(link_register(link, 0), link_status);
  if (link_status[1:0] != 2'b01 || link_status[4] || !link_status[5])
    fail($sformatf("%s: LINK_STATUS %08x after two bad headers, code 01, unlocked, clock active expected", what,
                   link_status));

  wait_logged(bad, 1);
  if (lock_drop_time[link] < started)
    fail($sformatf("%s: lock of link %0d did not drop after two bad headers", what, link));
  if (first_code != (phase0_time[int'(bad[11:0])] < lock_drop_time[link] ? 2'b10 : 2'b01))
    fail($sformatf("%s: event %03x released %.0f ns after the lock dropped, so code %b is not the case intended",
                   what, bad[11:0], (phase0_time[int'(bad[11:0])] - lock_drop_time[link]) / 1000.0, first_code));
  if (logged_code(link, bad) != first_code)
    fail($sformatf("%s: event %03x with the first bad header gave code %b, %b expected", what, bad[11:0],
                   logged_code(link, bad), first_code));
  frame_end = source_arrival[link][int'((bad + 1) & 'hFFF)] + 15.0 * BX_PS;
  if (lock_drop_time[link] < frame_end || lock_drop_time[link] > phase0_time[int'((bad + 1) & 'hFFF)])
    fail($sformatf("%s: lock dropped at %.0f ns, between %.0f and %.0f ns expected (end and release of event %03x)",
                   what, lock_drop_time[link] / 1000.0, frame_end / 1000.0,
                   phase0_time[int'((bad + 1) & 'hFFF)] / 1000.0, (bad + 1) & 'hFFF));
  if (logged_code(link, bad + 1) != 2'b01)
    fail($sformatf("%s: event %03x with the second bad header gave code %b, 01 expected", what, (bad + 1) & 'hFFF,
                   logged_code(link, bad + 1)));

  follow_outage(link, bad - 2, bad, 80, rejoin);
  check_others_locked(link, bad - 2, rejoin + 8);
  wait_all_locked(20);
  expect_all_locked = 1'b1;
  run_frames(8);

  snapshot();
  read_counters_low(2 + 8 * link, 3, counts_after);
  reg_read(link_register(link, LINK_TAPS), taps[1]);
  if (counts_after[0] - counts_before[0] != 2 || counts_after[1] - counts_before[1] != 1
      || counts_after[2] != counts_before[2])
    fail($sformatf("%s: CRC errors up by %0d, lock losses by %0d, alignment errors by %0d, 2, 1 and 0 expected", what,
                   counts_after[0] - counts_before[0], counts_after[1] - counts_before[1],
                   counts_after[2] - counts_before[2]));
  if (taps[1][31:28] != taps[0][31:28] + 4'd1 || taps[1][26:24] != 3'(STATE_TRAINED))
    fail($sformatf("%s: LINK_TAPS %08x then %08x, one more training expected", what, taps[0], taps[1]));
  $display("header_loss: %s, lock dropped %.0f ns after the second bad header reached the pins, rejoin in %0d events",
           what, (lock_drop_time[link] - source_arrival[link][int'((bad + 1) & 'hFFF)]) / 1000.0, rejoin - bad - 1);
endtask

task automatic test_header_loss();
  // Link 4 lags 20 BX, a lead of 14 BX, so that the event of its first bad
  // header is released before the lock drops.
  set_offsets({5'd5, 5'd20, 5'd12, 5'd7, 5'd3, 5'd0});
  start_sources(6'h3F);
  bring_up();
  run_frames(10);
  header_loss_round(4, 3, 2'b10, "link 4, CRC bit 3");
  header_loss_round(1, 31, 2'b01, "link 1, sync bit 3");
endtask

// ------------------------------------------------------------------
// runt pulse on a forwarded clock as it stops
//
// The Gray write pointer changes one bit at a time, so a runt pulse leaves it
// at its old or its new value, but the binary pointer behind it can take any
// value. RTL simulation cannot produce that from the pulse itself, so the
// test gives link 4 a last clock pulse of 150 ps and then deposits a binary
// pointer that many words ahead. When the clock returns, the first write
// moves the Gray pointer there and the core reads the stale words between.

logic [3:0] runt_bin;
int         runt_held;

function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
  return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
endfunction

task automatic runt_pulse(input int stale_words);
  if (rx_clk[4]) begin
    rx_clk[4] = 1'b0;
    #150;
    rx_clk[4] = 1'b1;
  end else begin
    rx_clk[4] = 1'b1;
    #150;
    rx_clk[4] = 1'b0;
  end
  #1;
  runt_bin = dut.u_core.g_link[4].u_link.capture.fifo.wr_bin + 4'(stale_words);
  force dut.u_core.g_link[4].u_link.capture.fifo.wr_bin = runt_bin;
  #1;
  release dut.u_core.g_link[4].u_link.capture.fifo.wr_bin;
endtask

// Words the core finds held when the first write after the restart reaches
// it, which is one fresh word and the stale ones
task automatic runt_restart();
  logic [3:0] read_pointer;
  if (dut.u_core.g_link[4].u_link.capture.fifo.wr_bin != runt_bin)
    fail("runt pulse: the write pointer did not keep the deposited value");
  read_pointer = dut.u_core.g_link[4].u_link.capture.fifo.rd_bin;
  source_running[4] = 1'b1;
  do @(negedge dut.core_clk); while (dut.u_core.g_link[4].u_link.capture.rd_empty);
  runt_held = int'(4'(gray_to_binary(dut.u_core.g_link[4].u_link.capture.fifo.wr_gray_at_rd) - read_pointer));
endtask

task automatic runt_round(input real stop_after_ps, input int stale_words);
  longint stop_event;
  longint rejoin;
  longint first_flag;
  realtime stopped_at;
  logic [31:0] link_status;
  logic [31:0] counts_before [4];
  logic [31:0] counts_after [4];
  snapshot();
  read_counters_low(3 + 8 * 4, 1, counts_before);
  expect_all_locked = 1'b0;
  forget_log();

  wait_until(header_time(4, source_current[4]) + stop_after_ps);
  stop_event = source_current[4];
  stop_source(4);
  stopped_at = $realtime;
  runt_pulse(stale_words);

  wait_events(4);
  reg_read(link_register(4, 0), link_status);
  if (link_status[1:0] != 2'b01 || link_status[4] || link_status[5])
    fail($sformatf("LINK_STATUS of the stopped link %08x", link_status));
  if (lock_drop_time[4] < stopped_at || lock_drop_time[4] - stopped_at > 2.0 * EVENT_PS)
    fail("lock of link 4 did not drop within two event periods of the stop");
  first_flag = -1;
  for (longint number = stop_event - 1; number < stop_event + 6; number++)
    if (first_flag < 0 && log_order[int'(number[11:0])] >= 0 && phase0_time[int'(number[11:0])] > stopped_at
        && logged_code(4, number) != 2'b00)
      first_flag = number;
  if (first_flag < 0) fail("no code other than 00 for the stopped link");
  else begin
    $display("runt_clock: lock dropped %.0f ns after the stop, code %b released %.0f ns after it",
             (lock_drop_time[4] - stopped_at) / 1000.0, logged_code(4, first_flag),
             (phase0_time[int'(first_flag[11:0])] - stopped_at) / 1000.0);
    if (phase0_time[int'(first_flag[11:0])] - stopped_at > 2.0 * EVENT_PS)
      fail($sformatf("link 4 flagged %.0f ns after its clock stopped",
                     (phase0_time[int'(first_flag[11:0])] - stopped_at) / 1000.0));
  end

  runt_restart();
  $display("runt_clock: clock stopped %.0f ns into event %03x, %0d words held at the restart",
           stop_after_ps / 1000.0, stop_event & 'hFFF, runt_held);
  if (runt_held != stale_words + 1)
    fail($sformatf("runt pulse: %0d words held at the restart, %0d stale and one fresh expected", runt_held, stale_words));
  follow_outage(4, stop_event - 2, stop_event, 90, rejoin);
  check_others_locked(4, stop_event - 2, rejoin + 8);
  wait_all_locked(20);
  expect_all_locked = 1'b1;
  run_frames(8);
  snapshot();
  read_counters_low(3 + 8 * 4, 1, counts_after);
  if (counts_after[0] - counts_before[0] != 1)
    fail($sformatf("lock losses of link 4 went up by %0d, 1 expected", counts_after[0] - counts_before[0]));
endtask

// Link 4 at the largest spread, 24 BX, has the shortest lead (18 cycles), so
// its frames are released soonest after they complete. Fourteen stale words
// are the most that one upset can show, since a pointer 15 ahead wraps onto
// the read pointer with the first write.
task automatic test_runt_clock();
  longint before0;
  longint before1;
  int stale_words;
  if (!$value$plusargs("stale_words=%d", stale_words)) stale_words = 14;
  if (stale_words < 1 || stale_words > 14) fail($sformatf("stale_words=%0d, 1 to 14 expected", stale_words));
  source_offset_bx[4] = 24;
  start_sources(6'h3F);
  bring_up();
  run_frames(10);
  before0 = data_frames[0];
  before1 = data_frames[1];
  runt_round(190000.0, stale_words);
  runt_round(370000.0, stale_words);
  expect_frames_checked(before0, before1, 100);
endtask
