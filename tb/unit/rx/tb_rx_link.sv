// Unit testbench of rx_link and timeline, with a serial frame source on the pairs
`timescale 1ps/1fs

module tb_rx_link;
  import l1tt_pkg::*;

  localparam realtime BIT_TIME  = 2083.333;
  localparam realtime CORE_HALF = 6250.0;

  // clocks
  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rx_clock_on = 1'b1;

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #700;
    forever begin
      #(BIT_TIME);
      if (rx_clock_on) rx_clk = ~rx_clk;
    end
  end

  // device under test
  logic        rst = 1'b1;
  logic        rx_rst = 1'b1;
  logic [2:0]  rx_pair = '0;
  logic [7:0]  source_id = 8'h3A;
  logic        arm = 1'b0;
  logic [6:0]  read_offset = 7'd48;
  logic [11:0] tl_event;
  logic [4:0]  tl_phase;
  logic        armed, is_set;
  l1tt_pkg::timeline_t tl_lead, tl_next, tl_now;

  logic        frame_good;
  logic [11:0] frame_event;
  logic        rel_start, rel_valid, locked;
  logic [1:0]  rel_status;
  logic [35:0] rel_stub;
  logic [3:0]  rel_slot;
  logic [31:0] status_reg;
  logic        inc_frames, inc_crc_err, inc_lock_loss, inc_align_err, inc_test_err, inc_stub,
               inc_event_data;

  logic [1:0][31:0] train_reg;
  logic [31:0] train_ctrl = '0;

  rx_link dut (
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_pair(rx_pair),
    .clk(clk), .rst(rst), .tl_next(tl_next), .source_id(source_id),
    .frame_good(frame_good), .frame_event(frame_event),
    .rel_start(rel_start), .rel_status(rel_status), .rel_valid(rel_valid), .rel_stub(rel_stub),
    .rel_slot(rel_slot), .locked(locked), .status_reg(status_reg),
    .train_reg(train_reg), .train_ctrl(train_ctrl),
    .inc_frames(inc_frames), .inc_crc_err(inc_crc_err), .inc_lock_loss(inc_lock_loss),
    .inc_align_err(inc_align_err), .inc_test_err(inc_test_err), .inc_stub(inc_stub),
    .inc_event_data(inc_event_data)
  );

  logic timeline_rst = 1'b1;
  logic [4:0] arrival0 = 5'd0;

  timeline timing (
    .clk(clk), .rst(timeline_rst), .bx_mark(1'b0), .arm(arm), .read_offset(read_offset),
    .arrival_offset({25'd0, arrival0}), .locked({5'd0, locked}), .frame_good({5'd0, frame_good}),
    .frame_event({60'd0, frame_event}), .tl_lead(tl_lead)
  );

  // the regional and unit copies of the core
  always_ff @(posedge clk) begin
    tl_next <= tl_lead;
    tl_now  <= tl_next;
  end

  assign tl_event = tl_now.event_number;
  assign tl_phase = tl_now.phase;
  assign armed    = tl_now.armed;
  assign is_set   = tl_now.is_set;

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // frame source
  typedef enum int {TX_DATA, TX_COUNTER, TX_IDENTITY, TX_ZEROS} tx_mode_t;

  tx_mode_t    tx_mode = TX_DATA;
  logic [11:0] tx_event = 12'd100;
  int          flip_stub_event = -1;
  int          flip_header_event = -1;
  int          flip_sync_event = -1;
  int          bad_test_event = -1;
  logic [7:0]  tx_source_id = 8'h3A;
  int          fault = 0;

  logic [35:0] sent [65536];
  logic [3:0]  sent_count [4096];
  logic [1:0]  sent_type [4096];

  function automatic logic [9:0] crc10(input logic [575:0] slots);
    logic [9:0] c = fault == 1 ? 10'h000 : 10'h3FF;
    for (int s = 0; s < 16; s++)
      for (int i = 35; i >= (s == 0 ? 10 : 0); i--) begin
        logic feedback = c[9] ^ slots[36*s + i];
        c = {c[8:0], 1'b0} ^ (feedback ? 10'h233 : 10'h000);
      end
    return c;
  endfunction

  function automatic logic [35:0] random_stub();
    logic [35:0] stub = {$urandom, $urandom};
    stub[35:32] = 4'($urandom_range(0, 10));
    return stub;
  endfunction

  task automatic make_frame(output logic [575:0] slots);
    logic [1:0] frame_type;
    logic [3:0] count;
    int ev = tx_event;

    for (int s = 0; s < 16; s++) slots[36*(s) +: 36] = '0;
    case (tx_mode)
      TX_DATA: begin
        frame_type = FRAME_DATA;
        count = 4'($urandom_range(0, 15));
        for (int s = 1; s <= count; s++) slots[36*(s) +: 36] = random_stub();
      end
      TX_COUNTER: begin
        frame_type = FRAME_COUNTER;
        count = 4'd15;
        for (int s = 1; s < 16; s++) slots[36*(s) +: 36] = {20'd0, tx_event, 4'(s)};
      end
      default: begin
        frame_type = FRAME_IDENTITY;
        count = 4'd15;
        for (int s = 1; s < 16; s++) slots[36*(s) +: 36] = {20'hA5C3E, 8'h00, tx_source_id};
      end
    endcase
    if (ev == bad_test_event) slots[36*(7) +: 36] ^= 36'h1;

    slots[36*(0) +: 36] = {SYNC, frame_type, tx_event, count, 10'd0};
    slots[9:0] = crc10(slots);

    for (int s = 0; s < 16; s++) sent[{tx_event, 4'(s)}] = slots[36*(s) +: 36];
    sent_count[tx_event] = count;
    sent_type[tx_event] = frame_type;

    if (ev == flip_stub_event) slots[36*(3) +: 36] ^= 36'h400;
    if (ev == flip_header_event) slots[36*(0) +: 36] ^= 36'h1 << 17;
    if (ev == flip_sync_event) slots[36*(0) +: 36] ^= 36'h1 << 30;
    if (tx_mode == TX_ZEROS || fault == 2) begin
      for (int s = 0; s < 16; s++) slots[36*(s) +: 36] = '0;
    end
    if (fault == 3 && count != 0) begin
      slots[36*(1) +: 36] ^= 36'h8;
      slots[9:0] = crc10(slots);
    end
  endtask

  // Every pair has its own skew, carried by a transport delay. The first
  // zone ps of every bit are random, so a sample taken there is wrong half of
  // the time and the eye is BIT_TIME - zone wide.
  realtime zone = 400.0;

  logic    tx_run = 1'b0;
  realtime tx_start;
  real     pair_skew [3] = '{0.0, 450.0, 1000.0};
  logic [2:0] stuck = '0;
  logic [2:0] source_bit = '0;

  for (genvar p = 0; p < 3; p++) begin : g_skew
    always @(source_bit[p]) rx_pair[p] <= #(pair_skew[p]) source_bit[p];
  end

  initial begin
    logic [575:0] slots;
    wait (tx_run);
    #(BIT_TIME / 2);
    tx_start = $realtime;
    forever begin
      make_frame(slots);
      for (int s = 0; s < 16; s++)
        for (int k = 0; k < 3; k++)
          for (int b = 0; b < 4; b++) begin
            for (int p = 0; p < 3; p++) source_bit[p] = !stuck[p] && 1'($urandom);
            #(zone);
            for (int p = 0; p < 3; p++) source_bit[p] = !stuck[p] && slots[36*s + 35 - 12*k - 4*p - b];
            #(BIT_TIME - zone);
          end
      tx_event = tx_event + 1'b1;
    end
  end

  // release monitor
  int          cycle = 0;
  logic [1:0]  status_of [4096];
  int          seen_of [4096];
  int          mon_event = -1;
  logic [1:0]  mon_status;
  int          mon_stubs;
  int          data_errors = 0;
  int          phase_errors = 0;
  int          releases = 0;
  int          phase3_cycles = 0;
  int          count_frames = 0, count_crc = 0, count_loss = 0, count_align = 0;
  int          count_test = 0, count_stub = 0, count_event_data = 0;
  int          stubs_seen = 0;
  int          watch_from = 1 << 30;
  int          first01_phase0 = -1;
  int          data_events_seen = 0;

  initial for (int i = 0; i < 4096; i++) seen_of[i] = 0;

  // release timing is only checked away from a timeline load
  logic [16:0] last_position;
  int          since_jump = 0;

  always @(posedge clk) begin
    last_position <= {tl_event, tl_phase};
    since_jump <= {tl_event, tl_phase} == 17'(last_position + 1'b1) ? since_jump + 1 : 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!timeline_rst) begin
      if (tl_phase == 5'(RX_REL_LAT) && since_jump > 20) phase3_cycles++;
      count_frames     += int'(inc_frames);
      count_crc        += int'(inc_crc_err);
      count_loss       += int'(inc_lock_loss);
      count_align      += int'(inc_align_err);
      count_test       += int'(inc_test_err);
      count_stub       += int'(inc_stub);
      count_event_data += int'(inc_event_data);

      if (rel_start) begin
        if (rel_status == LINK_ACQUIRING && first01_phase0 < 0 && cycle - RX_REL_LAT > watch_from)
          first01_phase0 = cycle - RX_REL_LAT;
        if (since_jump > 20) releases++;
        if (tl_phase != 5'(RX_REL_LAT) && since_jump > 20) phase_errors++;
        mon_event  = tl_event;
        mon_status = rel_status;
        mon_stubs  = 0;
        status_of[tl_event] = rel_status;
        seen_of[tl_event]++;
      end
      if (rel_valid) begin
        mon_stubs++;
        stubs_seen++;
        if ((tl_phase != 5'(rel_slot + RX_REL_LAT) || tl_event != mon_event[11:0]) && since_jump > 20)
          phase_errors++;
        // A release cut by a timeline load goes into a pipeline held in reset,
        // so it is not compared.
        if ((mon_status != LINK_LOCKED || rel_stub !== sent[{mon_event[11:0], rel_slot}]) && since_jump > 20) begin
          data_errors++;
          $display("cycle %0d: event %0d slot %0d released %h, %h sent", cycle, mon_event, rel_slot,
                   rel_stub, sent[{mon_event[11:0], rel_slot}]);
        end
      end
      if (tl_phase == 5'(15 + RX_REL_LAT) && rel_slot == 4'd15 && mon_event >= 0) begin
        if (mon_status == LINK_LOCKED && sent_type[mon_event] == FRAME_DATA) begin
          data_events_seen++;
          if (mon_stubs != int'(sent_count[mon_event]) && since_jump > 20) data_errors++;
        end else if (mon_stubs != 0 && since_jump > 20) begin
          data_errors++;
        end
      end
    end
  end

  // training log
  logic [2:0] train_state_last = 3'd0;

  always @(posedge clk) begin
    if (train_reg[0][26:24] != train_state_last)
      $display("cycle %0d: training state %0d, taps %0d %0d %0d, eyes %0d %0d %0d, flags %b",
               cycle, train_reg[0][26:24], train_reg[0][6:0], train_reg[0][14:8], train_reg[0][22:16],
               train_reg[1][7:0], train_reg[1][15:8], train_reg[1][23:16], train_reg[1][29:24]);
    train_state_last <= train_reg[0][26:24];
  end

  // DELAYF control rules: DIRECTION steady for a cycle before MOVE rises, no
  // LOADN with MOVE, and no tap change at all while the link is locked
  logic [2:0] move_last = '0, direction_last = '0;
  int         control_errors = 0;
  int         locked_moves = 0;
  int         moves = 0;

  // A MOVE at tap 0 or 127 would be lost in the vendor model, which ignores
  // moves while CFLAG is set, so the link must reload the tap first.
  int end_moves = 0;

  for (genvar p = 0; p < 3; p++) begin : g_end_check
    always @(posedge dut.delay_move[p]) if (dut.capture.g_pair[p].delay.CFLAG) end_moves++;
  end

  always @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (dut.delay_move[p] && !move_last[p]) begin
        moves++;
        if (dut.delay_direction[p] != direction_last[p]) control_errors++;
      end
      if (move_last[p] && dut.delay_direction[p] != direction_last[p]) control_errors++;
      if (dut.delay_move[p] && !dut.delay_loadn[p]) control_errors++;
      if (locked && !train_ctrl[24] && (dut.delay_move[p] || !dut.delay_loadn[p])) locked_moves++;
    end
    move_last      <= dut.delay_move;
    direction_last <= dut.delay_direction;
  end

  // Offset of pair p's sample from the middle of its eye, in ps. A sample at
  // clock edge C sees the source at C - skew - tap delay, and the bits are
  // good from ZONE to BIT_TIME after each boundary.
  function automatic real centre_error(input int p, input int tap);
    real position;
    position = 700.0 - pair_skew[p] - 25.0 * tap - tx_start;
    position = position - BIT_TIME * $floor(position / BIT_TIME);
    return position - (BIT_TIME + zone) / 2.0;
  endfunction

  task automatic check_trained(input string when);
    real error;
    int  tap;
    for (int p = 0; p < 3; p++) begin
      tap = int'(train_reg[0][8*p +: 7]);
      error = centre_error(p, tap);
      // half a step of 300 ps, and the random zone can add a step at an edge
      check((error < 200.0 && error > -200.0) || train_reg[1][24 + p],
            $sformatf("%s: pair %0d (skew %0.0f ps) at tap %0d, %0.0f ps from the middle of its eye, eye %0d taps%s",
                      when, p, pair_skew[p], tap, error, train_reg[1][8*p +: 8],
                      train_reg[1][24 + p] ? " (reaches the range end)" : ""));
      check(train_reg[1][8*p +: 8] >= 8'd48 && train_reg[1][8*p +: 8] <= 8'd84,
            $sformatf("%s: pair %0d eye width %0d taps, about %0.0f expected", when, p,
                      train_reg[1][8*p +: 8], (BIT_TIME - zone) / 25.0));
    end
    check(train_reg[0][26:24] == 3'd3 && train_reg[1][29:28] == 2'b00,
          $sformatf("%s: training state 3 and no failure flag (%08x %08x)", when, train_reg[0], train_reg[1]));
  endtask

  int trainings_before;

  // Training adds up to 21 event periods to a relock, and more when the
  // start taps have to be tried, so relocks are polled.
  task automatic wait_locked(input int events);
    for (int i = 0; i < events * 32 && !locked; i++) @(posedge clk);
    wait_frames(8);
  endtask

  task automatic set_control(input logic [31:0] value);
    @(negedge clk);
    train_ctrl = value;
  endtask

  // helpers
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_event_phase(input int phase);
    do @(posedge clk); while (tl_phase != 5'(phase));
  endtask

  task automatic wait_frames(input int n);
    logic [11:0] start = tx_event;
    while (12'(tx_event - start) < 12'(n)) @(posedge clk);
  endtask

  function automatic int count_status(input int first, input int last, input logic [1:0] code);
    int n = 0;
    for (int e = first; e <= last; e++) if (status_of[e % 4096] == code && seen_of[e % 4096] > 0) n++;
    return n;
  endfunction

  int lock_cycle, first_event, last_event;
  int frame_good_cycle, frame_good_event, set_check_cycle;
  int before_crc, before_loss, before_test, before_align;
  int stop_cycle, drop_cycle;
  int stop_phases [3] = '{1, 10, 25};
  bit set_seen;

  // timeline set rule: E reads phase 0 in cycle T - 28 + 2*read_offset
  always @(posedge clk) begin
    if (!rst && armed && frame_good && locked && !arm) begin
      frame_good_cycle = cycle;
      frame_good_event = frame_event;
      set_check_cycle  = cycle - 28 + 2 * (read_offset - arrival0);
      set_seen = 1'b0;
    end
    if (cycle == set_check_cycle && set_check_cycle > 0)
      set_seen = tl_event == frame_good_event[11:0] && tl_phase == 5'd0;
  end

  initial begin
    if ($test$plusargs("fault1")) fault = 1;
    if ($test$plusargs("fault2")) fault = 2;
    if ($test$plusargs("fault3")) fault = 3;
    if (fault != 0) $display("planted fault %0d", fault);

    repeat (20) @(posedge clk);
    rx_rst = 1'b0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    timeline_rst = 1'b0;
    tx_run = 1'b1;
    @(posedge clk);
    #1;
    // reduction XOR, which Icarus evaluates reliably where $isunknown on a concatenation is not
    check((^{frame_good, rel_start, rel_status, rel_valid, rel_slot, locked, status_reg,
             inc_frames, inc_crc_err, inc_lock_loss, inc_align_err, inc_test_err, inc_stub,
             inc_event_data, tl_event, tl_phase, armed, is_set}) !== 1'bx,
          "no unknown control output in the first cycle after reset");
    arm <= 1'b1;
    @(posedge clk);
    arm <= 1'b0;

    // lock and timeline set
    lock_cycle = -1;
    for (int i = 0; i < 200 * 32 && lock_cycle < 0; i++) begin
      @(posedge clk);
      if (locked) lock_cycle = cycle;
    end
    check(lock_cycle > 0, $sformatf("link locks from a cold start (cycle %0d, bit position %0d)",
                                    lock_cycle, status_reg[11:8]));
    check_trained("cold start");
    check(train_reg[0][31:28] == 4'd1, "one training completed at the cold start");
    wait_cycles(200);
    check(is_set && !armed, "timeline set by the first good frame while armed");
    check(set_seen, $sformatf("timeline reads (E,0) at T-28+2*read_offset (E=%0d, T=%0d)",
                              frame_good_event, frame_good_cycle));

    // steady release
    first_event = tl_event + 2;
    wait_frames(12);
    last_event = tl_event - 1;
    check(count_status(first_event, last_event, LINK_LOCKED) == last_event - first_event + 1,
          $sformatf("events %0d to %0d released with status 00", first_event, last_event));
    check(status_reg[23:16] == 8'd34, $sformatf("lead register reads 34 BX (%0d)", status_reg[23:16]));
    check(status_reg[4] && status_reg[5] && status_reg[1:0] == 2'b00, "LINK_STATUS locked, clock active, code 00");

    // CRC error in a stub
    before_crc = count_crc;
    flip_stub_event = tx_event + 2;
    wait_frames(8);
    check(status_of[flip_stub_event] == LINK_CRC_ERROR, "stub bit error gives status 10 for its event");
    check(status_of[flip_stub_event - 1] == LINK_LOCKED && status_of[flip_stub_event + 1] == LINK_LOCKED,
          "events around the CRC error released");
    check(count_crc - before_crc == 1, $sformatf("one CRC error counted (%0d)", count_crc - before_crc));
    check(locked, "one CRC error keeps the lock");

    // header bit error in the event number
    before_crc = count_crc;
    flip_header_event = tx_event + 2;
    wait_frames(8);
    check(status_of[flip_header_event] == LINK_CRC_ERROR &&
          status_of[flip_header_event - 1] == LINK_LOCKED &&
          status_of[flip_header_event + 1] == LINK_LOCKED,
          "header event bit error costs exactly one event");
    check(count_crc - before_crc == 1 && locked, "header error counted once, lock kept");

    // header bit error in the sync pattern
    flip_sync_event = tx_event + 2;
    wait_frames(8);
    check(status_of[flip_sync_event] == LINK_CRC_ERROR &&
          status_of[flip_sync_event - 1] == LINK_LOCKED &&
          status_of[flip_sync_event + 1] == LINK_LOCKED && locked,
          "sync bit error costs exactly one event");

    // counter test frames
    before_test = count_test;
    tx_mode = TX_COUNTER;
    first_event = tx_event + 1;
    wait_frames(6);
    last_event = tx_event - 3;
    check(count_test == before_test, "counter test frames match their contents");
    wait_frames(3);
    check(count_status(first_event, last_event, LINK_LOCKED) == last_event - first_event + 1,
          "counter test frames give status 00 with empty events");
    bad_test_event = tx_event + 2;
    wait_frames(4);
    check(count_test - before_test == 1, $sformatf("one wrong counter slot counted (%0d)", count_test - before_test));
    check(status_reg[3:2] == FRAME_COUNTER, "LINK_STATUS shows the counter frame type");

    // identity test frames
    before_test = count_test;
    tx_mode = TX_IDENTITY;
    wait_frames(5);
    check(count_test == before_test, "identity frames match the source id");
    tx_source_id = 8'h55;
    wait_frames(1);
    tx_source_id = 8'h3A;
    wait_frames(2);
    check(count_test - before_test == 15, $sformatf("identity frame with a wrong id counts 15 slots (%0d)",
                                                     count_test - before_test));
    tx_mode = TX_DATA;
    wait_frames(4);

    // release rule: completion 6 cycles before phase 0 is late, 8 is in time
    before_align = count_align;
    read_offset = 7'd17;
    @(posedge clk) arm <= 1'b1;
    @(posedge clk) arm <= 1'b0;
    wait (is_set);
    wait_cycles(64);
    first_event = tl_event;
    wait_frames(6);
    last_event = tl_event - 1;
    check(count_status(first_event, last_event, LINK_ALIGN_ERR) == last_event - first_event + 1,
          $sformatf("frames completing 6 cycles before release are late, status 11 (%0d of %0d)",
                    count_status(first_event, last_event, LINK_ALIGN_ERR), last_event - first_event + 1));
    check(count_align - before_align >= last_event - first_event + 1, "late frames counted as alignment errors");
    check(status_reg[23:16] == 8'd3, $sformatf("lead register reads 3 BX (%0d)", status_reg[23:16]));

    read_offset = 7'd18;
    @(posedge clk) arm <= 1'b1;
    @(posedge clk) arm <= 1'b0;
    wait (is_set);
    wait_cycles(64);
    first_event = tl_event;
    wait_frames(6);
    last_event = tl_event - 1;
    check(count_status(first_event, last_event, LINK_LOCKED) == last_event - first_event + 1,
          "frames completing 8 cycles before release are released");
    check(status_reg[23:16] == 8'd4, $sformatf("lead register reads 4 BX (%0d)", status_reg[23:16]));

    // arrival offset of the link taken off the read offset
    read_offset = 7'd48;
    arrival0 = 5'd7;
    @(posedge clk) arm <= 1'b1;
    @(posedge clk) arm <= 1'b0;
    wait (is_set);
    wait_cycles(200);
    check(set_seen, $sformatf("timeline reads (E,0) at T-28+2*(read_offset-arrival_offset) (E=%0d, T=%0d)",
                              frame_good_event, frame_good_cycle));
    wait_frames(4);
    check(status_reg[23:16] == 8'd27 && status_reg[1:0] == LINK_LOCKED,
          $sformatf("lead register reads 27 BX with an arrival offset of 7 (%0d)", status_reg[23:16]));

    // silent link and rejoin
    before_loss = count_loss;
    tx_mode = TX_ZEROS;
    first_event = tx_event;
    wait_frames(10);
    check(!locked, "silent link loses its lock");
    check(count_loss - before_loss == 1, "one lock loss counted");
    // the second bad header drops the lock before the first silent event is due
    check(count_status(first_event + 1, first_event + 6, LINK_ACQUIRING) == 6,
          "silent events give status 01");
    tx_mode = TX_DATA;
    wait_locked(100);
    check(locked, $sformatf("link relocks after the silence (bit position %0d)", status_reg[11:8]));
    first_event = tl_event - 6;
    last_event = tl_event - 1;
    check(count_status(first_event, last_event, LINK_LOCKED) == 6, "rejoined link releases with status 00");

    // clock stop at three points of the event, code 01 due at a phase 0 at most 64 cycles later
    foreach (stop_phases[k]) begin
      before_loss = count_loss;
      wait_event_phase(stop_phases[k]);
      stop_cycle = cycle;
      watch_from = cycle;
      first01_phase0 = -1;
      rx_clock_on = 1'b0;
      drop_cycle = -1;
      for (int i = 0; i < 200 && drop_cycle < 0; i++) begin
        @(posedge clk);
        if (!locked && !status_reg[5]) drop_cycle = cycle;
      end
      wait_cycles(3 * EVENT_CYCLES);
      check(drop_cycle > 0 && first01_phase0 > 0 && first01_phase0 - stop_cycle <= 2 * EVENT_CYCLES,
            $sformatf("clock stopped in phase %0d: lock drops after %0d cycles, code 01 at the phase 0 %0d cycles after the stop",
                      stop_phases[k], drop_cycle - stop_cycle, first01_phase0 - stop_cycle));
      check(rel_status == LINK_ACQUIRING && status_reg[1:0] == LINK_ACQUIRING, "stopped clock reports status 01");
      check(count_loss - before_loss == 1, "clock stop counted as one lock loss");
      watch_from = 1 << 30;
      wait_cycles(10 * 32);
      rx_clock_on = 1'b1;
      wait_locked(100);
      check(locked && status_reg[5], "link relocks after the clock restarts");
      first_event = tl_event - 6;
      last_event = tl_event - 1;
      check(count_status(first_event, last_event, LINK_LOCKED) == 6, "link released again after the clock stop");
    end

    // receive-domain reset in mid-traffic, the core side held with it as the top does
    before_loss = count_loss;
    wait_event_phase(20);
    rx_rst = 1'b1;
    rst = 1'b1;
    first_event = tl_event + 1;
    wait_cycles(16);
    rx_rst = 1'b0;
    rst = 1'b0;
    wait_cycles(1);
    check(!locked && status_reg[1:0] == LINK_ACQUIRING, "rx reset drops the lock");
    wait_frames(2);
    check(status_of[first_event] == LINK_ACQUIRING, "event after the rx reset gives status 01");
    wait_locked(200);
    check(locked, "link relocks after the rx reset");
    first_event = tl_event - 6;
    last_event = tl_event - 1;
    check(count_status(first_event, last_event, LINK_LOCKED) == 6, "link released again after the rx reset");

    // rejoin with new skews: the source stops, comes back with other delays
    before_loss = count_loss;
    trainings_before = int'(train_reg[0][31:28]);
    rx_clock_on = 1'b0;
    wait_cycles(3 * EVENT_CYCLES);
    pair_skew = '{600.0, 150.0, 1250.0};
    rx_clock_on = 1'b1;
    lock_cycle = -1;
    for (int i = 0; i < 400 * 32 && lock_cycle < 0; i++) begin
      @(posedge clk);
      if (locked) lock_cycle = cycle;
    end
    check(lock_cycle > 0 && int'(train_reg[0][31:28]) == trainings_before + 1,
          $sformatf("rejoin with new skews trains once more and locks (%0d trainings)", train_reg[0][31:28]));
    check_trained("rejoin");
    wait_frames(6);
    first_event = tl_event - 4;
    last_event = tl_event - 1;
    check(count_status(first_event, last_event, LINK_LOCKED) == 4, "link released after the rejoin");

    // retrain request
    before_loss = count_loss;
    trainings_before = int'(train_reg[0][31:28]);
    set_control(32'h0200_0000);
    wait_cycles(4);
    check(!locked && count_loss - before_loss == 1, "retrain request drops the lock, counted as a lock loss");
    wait_locked(100);
    check(locked && int'(train_reg[0][31:28]) == trainings_before + 1, "retrained and locked again");
    set_control('0);
    wait_frames(2);
    check(locked && int'(train_reg[0][31:28]) == trainings_before + 1, "clearing the retrain bit does nothing");

    // manual taps, first the trained ones, then one pair a bit away
    set_control({8'h01, 1'b0, train_reg[0][22:16], 1'b0, train_reg[0][14:8], 1'b0, train_reg[0][6:0]});
    wait_frames(3);
    check(locked && train_reg[0][26:24] == 3'd4, "manual mode with the trained taps keeps the lock");
    set_control({train_ctrl[31:15], train_ctrl[14:8] - 7'd83, train_ctrl[7:0]});
    wait_cycles(400);
    check(train_reg[0][14:8] == train_ctrl[14:8], $sformatf("pair 1 moved to its manual tap %0d", train_ctrl[14:8]));
    wait_frames(3);
    check(!locked, "pair 1 one bit away from the others loses the lock");
    // a manual tap of 127 and away from it again, through a reload
    set_control({train_ctrl[31:7], 7'd127});
    wait_cycles(400);
    check(train_reg[0][6:0] == 7'd127 && dut.capture.g_pair[0].delay.taps == 127, "pair 0 at manual tap 127");
    set_control({train_ctrl[31:7], 7'd40});
    wait_cycles(400);
    check(train_reg[0][6:0] == 7'd40 && dut.capture.g_pair[0].delay.taps == 40,
          $sformatf("pair 0 from tap 127 to 40, DELAYF at %0d", dut.capture.g_pair[0].delay.taps));
    // a link reset keeps manual mode: taps to 64 first, then back to the manual taps
    @(negedge clk);
    rst = 1'b1;
    wait_cycles(16);
    @(negedge clk);
    rst = 1'b0;
    @(posedge clk);
    #1;
    check(train_reg[0] == 32'h0440_4040, $sformatf("LINK_TAPS %08x in the first cycle after a link reset", train_reg[0]));
    wait_cycles(400);
    check(train_reg[0][26:24] == 3'd4 && train_reg[0][22:0] == train_ctrl[22:0]
          && dut.capture.g_pair[0].delay.taps == 40,
          $sformatf("manual taps back after a link reset in manual mode (LINK_TAPS %08x)", train_reg[0]));
    set_control('0);
    wait_locked(200);
    check(locked && train_reg[0][26:24] == 3'd3, "leaving manual mode trains again and locks");

    // no eye: pair 2 stuck, no start tap frames the link
    stuck = 3'b100;
    wait_frames(4);
    check(!locked, "a stuck pair drops the lock");
    wait_cycles(10 * 1024 + 512);
    check(train_reg[1][28] && !locked && train_reg[0][26:24] == 3'd0 && status_reg[1:0] == LINK_ACQUIRING,
          $sformatf("no frame at any start tap reported (LINK_EYES %08x, LINK_TAPS %08x)", train_reg[1], train_reg[0]));
    check(rel_status == LINK_ACQUIRING, "untrained link releases with code 01");
    stuck = 3'b000;
    lock_cycle = -1;
    for (int i = 0; i < 400 * 32 && lock_cycle < 0; i++) begin
      @(posedge clk);
      if (locked) lock_cycle = cycle;
    end
    check(lock_cycle > 0 && !train_reg[1][28], "pair back, trained and locked, flag cleared");

    // narrow eye: the good part of every bit shrinks to 430 ps, under five steps
    // with one skew, so that a start tap can frame the link
    zone = 1650.0;
    pair_skew = '{300.0, 300.0, 300.0};
    for (int i = 0; i < 400 * 32 && !train_reg[1][29]; i++) @(posedge clk);
    check(train_reg[1][29] && !locked,
          $sformatf("eye narrower than five steps reported (LINK_EYES %08x)", train_reg[1]));

    // An eye of 45 taps never shows five steps, so after a lap of the start
    // list the best run is taken and the flag stays set.
    zone = 958.0;
    trainings_before = int'(train_reg[0][31:28]);
    lock_cycle = -1;
    for (int i = 0; i < 1200 * 32 && lock_cycle < 0; i++) begin
      @(posedge clk);
      if (locked) lock_cycle = cycle;
    end
    check(lock_cycle > 0 && train_reg[1][29] && int'(train_reg[0][31:28]) == trainings_before + 1
          && train_reg[1][7:0] < 8'd60 && train_reg[1][15:8] < 8'd60 && train_reg[1][23:16] < 8'd60,
          $sformatf("runs under five steps accepted after a lap, flag kept (LINK_EYES %08x)", train_reg[1]));

    zone = 400.0;
    set_control(32'h0200_0000);
    set_control('0);
    lock_cycle = -1;
    for (int i = 0; i < 400 * 32 && lock_cycle < 0; i++) begin
      @(posedge clk);
      if (locked && !train_reg[1][29]) lock_cycle = cycle;
    end
    check(lock_cycle > 0 && !train_reg[1][29], "wide eye again, retrained and locked, flag cleared");

    // whole run
    wait_cycles(64);
    check(control_errors == 0 && moves > 0,
          $sformatf("DELAYF control rules kept over %0d MOVE pulses (%0d errors)", moves, control_errors));
    check(locked_moves == 0, $sformatf("no tap change while locked outside manual mode (%0d)", locked_moves));
    check(end_moves == 0, $sformatf("no MOVE while a DELAYF sits at tap 0 or 127 (%0d)", end_moves));
    check(phase_errors == 0 && releases == phase3_cycles,
          $sformatf("rel_start in phase %0d of every event, slot s in phase s+%0d (%0d releases)",
                    RX_REL_LAT, RX_REL_LAT, releases));
    check(data_errors == 0, $sformatf("released stubs equal the sent stubs (%0d stubs, %0d data events, %0d errors)",
                                      stubs_seen, data_events_seen, data_errors));
    check(count_stub == stubs_seen && count_event_data == data_events_seen,
          "stub and data-event increments match the releases");
    check(count_frames > 0, $sformatf("good frames counted (%0d)", count_frames));

    $display("rx_link: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(1_500_000_000);
    $display("FAIL time-out");
    $display("rx_link: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
