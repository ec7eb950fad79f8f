// Unit bench of the spy: records gathered from driven taps, written to the HyperRAM model and read back
`timescale 1ps/1ps
module tb_spy;
  import spy_pkg::*;

  localparam int RESIDUE = 5;

  // The strobe reaches the capture flops this much after the pin, standing in
  // for the primary clock tree that the simulation does not have.
  localparam int CLOCK_TREE_PS = 2250;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t ns: %s", $time / 1000, what);
    end
  endtask

  // clocks
  logic core_clk = 1'b0, hram_clk = 1'b0, hram_clk90 = 1'b0;
  always #6250 core_clk = !core_clk;
  always #5000 hram_clk = !hram_clk;
  always @(hram_clk) hram_clk90 <= #2500 hram_clk;

  logic core_rst = 1'b1, hram_rst = 1'b1;

  // timeline
  logic [11:0] tl_event = '0;
  logic [4:0]  tl_phase = '0;

  always @(posedge core_clk) begin
    if (!core_rst) begin
      tl_phase <= tl_phase + 5'd1;
      if (tl_phase == 5'd31) tl_event <= tl_event + 12'd1;
    end
  end

  // tap contents
  function automatic logic [3:0] link_count(input logic [11:0] event_number, input int link);
    return 4'((int'(event_number) + link) % 16);
  endfunction

  function automatic logic [1:0] link_code(input logic [11:0] event_number, input int link);
    return link == 2 && event_number[0] ? 2'b01 : 2'b00;
  endfunction

  function automatic logic [35:0] stub(input logic [11:0] event_number, input int link, input int slot);
    if (slot > int'(link_count(event_number, link))) return '0;
    return {4'(link), 4'(slot), event_number, 16'hA5C3 ^ {event_number[3:0], 4'(link), 4'(slot), 4'h5}};
  endfunction

  function automatic logic [63:0] frame_word(input logic [11:0] event_number, input int merger, input int word);
    if (word == 0) return {8'hBC, 2'b00, event_number, 4'd7, 12'h000, 1'b0, 1'(merger), 2'b00, 1'b1, 5'd0, 16'hC0DE};
    return {8'hF0, 4'(merger), 4'(word), 4'h0, event_number, 32'h1234_5678 ^ {event_number, 4'(word), 16'h0F0F}};
  endfunction

  function automatic logic [1:0] idle_flags(input logic [11:0] event_number);
    return event_number[1:0];
  endfunction

  // taps as the links and mergers give them
  logic [5:0]        rel_start;
  logic [5:0][1:0]   rel_status;
  logic [5:0]        rel_valid;
  logic [5:0][35:0]  rel_stub;
  logic [5:0][3:0]   rel_slot;
  logic [5:0]        next_start;
  logic [5:0][1:0]   next_status;
  logic [1:0]        frame_write;
  logic [1:0][5:0]   frame_addr;
  logic [1:0][63:0]  frame_data;
  logic [1:0]        start_idle;

  always @(posedge core_clk) begin
    logic [11:0] frame_event;
    int          cycle;
    #1000;
    for (int n = 0; n < 6; n++) begin
      rel_start[n]  = tl_phase == 5'd3;
      rel_status[n] = link_code(tl_event, n);
      next_start[n]  = tl_phase == 5'd2;
      next_status[n] = link_code(tl_event, n);
      rel_slot[n]   = tl_phase >= 5'd3 && tl_phase <= 5'd18 ? 4'(tl_phase - 5'd3) : 4'd0;
      rel_valid[n]  = tl_phase >= 5'd4 && tl_phase <= 5'd18 && int'(tl_phase) - 3 <= int'(link_count(tl_event, n));
      rel_stub[n]   = tl_phase >= 5'd4 && tl_phase <= 5'd18 ? stub(tl_event, n, int'(tl_phase) - 3) : '0;
    end
    frame_event = tl_phase >= 5'd29 ? tl_event - 12'd2 : tl_event - 12'd3;
    cycle       = 32 * int'(tl_event - frame_event) + int'(tl_phase);
    for (int m = 0; m < 2; m++) begin
      frame_write[m] = cycle >= 93 && cycle <= 104;
      frame_addr[m]  = {frame_event[1:0], cycle == 104 ? 4'd0 : 4'(cycle - 92)};
      frame_data[m]  = frame_word(frame_event, m, cycle == 104 ? 0 : cycle - 92);
    end
    start_idle = idle_flags(tl_event - 12'd4);
  end

  // register port
  logic        ext_req = 1'b0, ext_we = 1'b0;
  logic [19:0] ext_addr = '0;
  logic [31:0] ext_wdata = '0;
  logic        ext_ack;
  logic [7:0]  ext_status;
  logic [31:0] ext_rdata;
  logic        hram_not_ready;

  logic inc_accepted, inc_skipped, inc_excluded, inc_written;
  logic [2:0] inc_abandoned;
  logic [4:0] inc_lost;
  int accepted_count = 0, written_count = 0, skipped_count = 0;

  always @(posedge core_clk) begin
    accepted_count += int'(inc_accepted);
    written_count  += int'(inc_written);
    skipped_count  += int'(inc_skipped);
  end

  task automatic access(input bit we, input logic [19:0] addr, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] word);
    int cycles;
    @(negedge core_clk);
    ext_req = 1'b1; ext_we = we; ext_addr = addr; ext_wdata = data;
    @(negedge core_clk);
    ext_req = 1'b0;
    cycles = 1;
    while (!ext_ack && cycles < 70) begin
      @(negedge core_clk);
      cycles++;
    end
    check(ext_ack, $sformatf("ext_ack within 64 cycles of the request at 0x%05x", addr));
    status = ext_status;
    word   = ext_rdata;
    @(negedge core_clk);
    check(!ext_ack, "one ext_ack pulse per request");
  endtask

  task automatic write_reg(input logic [19:0] addr, input logic [31:0] data, input logic [7:0] expected = 8'h00);
    logic [7:0] status;
    logic [31:0] word;
    access(1'b1, addr, data, status, word);
    check(status == expected, $sformatf("write 0x%05x status %02x, expected %02x", addr, status, expected));
  endtask

  task automatic read_reg(input logic [19:0] addr, output logic [31:0] word, input logic [7:0] expected = 8'h00);
    logic [7:0] status;
    access(1'b0, addr, '0, status, word);
    check(status == expected, $sformatf("read 0x%05x status %02x, expected %02x", addr, status, expected));
  endtask

  // unit under test
  logic [8:0]        buffer_addr;
  logic [5:0][35:0]  buffer_data;
  spy_down_t         down;
  spy_up_t           up;

  spy_core u_core (
    .clk(core_clk), .rst(core_rst),
    .tl_event, .tl_phase, .phase_next(core_rst ? tl_phase : tl_phase + 5'd1), .timeline_arm(1'b0), .jump_hold(1'b0), .pipe_rst(1'b0), .active_bank(1'b1),
    .rel_start, .rel_status, .rel_valid, .rel_stub, .rel_slot, .next_start, .next_status,
    .frame_write, .frame_addr, .frame_data, .start_idle,
    .ext_req, .ext_we, .ext_mapped(ext_addr[19:6] == '0 && ext_addr[1:0] == 2'b00 && ext_addr[5:2] <= 4'd8),
    .ext_start(ext_req && ext_we && ext_addr[19:0] == 20'd0 && ext_wdata[0]),
    .ext_index(ext_addr[5:2]), .ext_wdata, .ext_ack, .ext_status, .ext_rdata,
    .hram_not_ready,
    .inc_accepted, .inc_skipped, .inc_excluded, .inc_abandoned, .inc_written, .inc_lost,
    .hram_clk, .buffer_addr, .buffer_data, .down, .up
  );

  wire        hram_ck, hram_ck_n, hram_cs_n, hram_reset_n;
  wire        hram_rwds;
  wire  [7:0] hram_dq;
  logic [7:0] dq_out;
  logic       dq_oe, rwds_oe;
  logic       rwds_late = 1'b0;

  pulldown (hram_rwds);
  always @(hram_rwds) rwds_late <= #(CLOCK_TREE_PS) hram_rwds;

  spy_hram u_hram (
    .clk(hram_clk), .clk90(hram_clk90), .rst(hram_rst),
    .buffer_addr, .buffer_data, .down, .up,
    .pin_ck(hram_ck), .pin_ck_n(hram_ck_n), .pin_cs_n(hram_cs_n), .pin_reset_n(hram_reset_n),
    .pin_dq_out(dq_out), .pin_dq_oe(dq_oe), .pin_dq_in(hram_dq),
    .pin_rwds_oe(rwds_oe), .pin_rwds_in(rwds_late)
  );

  assign hram_dq   = dq_oe ? dq_out : 8'hzz;
  assign hram_rwds = rwds_oe ? 1'b0 : 1'bz;

  hyperram_model #(.SEED(3)) u_memory (
    .ck(hram_ck), .ck_n(hram_ck_n), .cs_n(hram_cs_n), .reset_n(hram_reset_n),
    .rwds(hram_rwds), .dq(hram_dq)
  );

  // expected record of an event
  function automatic logic [15:0] crc16(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] c;
    c = crc;
    for (int i = 15; i >= 0; i--) c = {c[14:0], 1'b0} ^ ((c[15] ^ word[i]) ? 16'h1021 : 16'h0000);
    return c;
  endfunction

  logic [15:0] got [320];
  logic [15:0] want [320];

  task automatic expected_record(input logic [11:0] event_number, input int number, input bit last);
    logic [5119:0] bits;
    logic [63:0]   header;
    logic [11:0]   status;
    logic [1:0]    idle;
    logic [15:0]   crc;
    int            position;
    for (int n = 0; n < 6; n++) status[2*n +: 2] = link_code(event_number, n);
    idle   = idle_flags(event_number);
    header = {8'hC5, 2'b00, event_number, status, 1'b1, idle[0], idle[1], 1'b0, last, 1'b1, 24'(number)};
    bits = '0;
    bits[5119 -: 64] = header;
    position = 5119 - 64;
    for (int n = 0; n < 6; n++) begin
      bits[position -: 36] = {link_code(event_number, n), link_count(event_number, n), event_number, 18'd0};
      position -= 36;
      for (int s = 1; s < 16; s++) begin
        bits[position -: 36] = stub(event_number, n, s);
        position -= 36;
      end
    end
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 12; w++) begin
        bits[position -: 64] = frame_word(event_number, m, w);
        position -= 64;
      end
    end
    bits[position -: 64] = {13'(number % RING_SLOTS), 3'd0, 16'(number / RING_SLOTS), 32'd0};
    crc = 16'hFFFF;
    for (int i = 0; i < 320; i++) begin
      want[i] = bits[5119 - 16*i -: 16];
      if (i < 319) crc = crc16(crc, want[i]);
    end
    want[319] = crc;
  endtask

  task automatic check_record(input string how);
    int wrong;
    wrong = 0;
    for (int i = 0; i < 320; i++) begin
      if (got[i] !== want[i]) begin
        if (wrong < 4) $display("  %s word %0d: %04x, expected %04x", how, i, got[i], want[i]);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of 320 words differ", how, wrong));
  endtask

  // A read right after an address write may wait for the discarded fetch
  // and the new one, more than the 40 cycles allowed. It is refused with
  // 0x02 and leaves the address, so it is simply repeated.
  task automatic window_record(input int slot);
    logic [31:0] word;
    logic [7:0]  status;
    int          refused;
    refused = 0;
    write_reg(20'h18, 32'(slot * 512));
    for (int i = 0; i < 160; i++) begin
      access(1'b0, 20'h1C, '0, status, word);
      while (status == 8'h02 && refused < 4) begin
        refused++;
        access(1'b0, 20'h1C, '0, status, word);
      end
      check(status == 8'h00, $sformatf("window read %0d of slot %0d, status %02x", i, slot, status));
      got[2*i]     = word[31:16];
      got[2*i + 1] = word[15:0];
    end
    check(refused <= 1, $sformatf("%0d window reads refused in slot %0d", refused, slot));
  endtask

  // DELAYF control rules, sampled mid-cycle: no MOVE while LOADN is low or
  // while CFLAG was set before it rose, and DIRECTION steady from the cycle
  // before MOVE rises until it falls
  int control_errors = 0, end_moves = 0, moves = 0;
  logic move_before = 1'b0, direction_before = 1'b0, flag_before = 1'b0;

  always @(negedge hram_clk) begin
    if (u_hram.delay_move) begin
      moves++;
      if (!u_hram.delay_load_n) control_errors++;
      if (flag_before) end_moves++;
    end
    if (u_hram.delay_direction != direction_before && (u_hram.delay_move || move_before)) control_errors++;
    move_before      = u_hram.delay_move;
    direction_before = u_hram.delay_direction;
    flag_before      = u_hram.u_io.g_dq_delay[0].u_delay.CFLAG;
  end

  // The controller's tap copy must match every DQ delay, since the delays
  // cannot be read back on the device.
  task automatic check_delays(input int expected);
    int taps [8];
    taps[0] = u_hram.u_io.g_dq_delay[0].u_delay.taps;
    taps[1] = u_hram.u_io.g_dq_delay[1].u_delay.taps;
    taps[2] = u_hram.u_io.g_dq_delay[2].u_delay.taps;
    taps[3] = u_hram.u_io.g_dq_delay[3].u_delay.taps;
    taps[4] = u_hram.u_io.g_dq_delay[4].u_delay.taps;
    taps[5] = u_hram.u_io.g_dq_delay[5].u_delay.taps;
    taps[6] = u_hram.u_io.g_dq_delay[6].u_delay.taps;
    taps[7] = u_hram.u_io.g_dq_delay[7].u_delay.taps;
    check(int'(u_hram.tap) == expected, $sformatf("controller tap %0d, %0d written", u_hram.tap, expected));
    for (int b = 0; b < 8; b++)
      check(taps[b] == expected, $sformatf("DQ %0d delay at tap %0d, %0d written", b, taps[b], expected));
  endtask

  // run
  logic [31:0] word;
  logic [11:0] first_event;
  int          records;
  realtime     ready_time;

  initial begin
    repeat (10) @(posedge core_clk);
    core_rst = 1'b0;
    repeat (4) @(posedge hram_clk);
    hram_rst = 1'b0;

    // refused until the memory is configured, then the reset values
    read_reg(20'h0C, word, 8'h01);
    read_reg(20'h40, word, 8'h03);
    while (hram_not_ready) @(posedge core_clk);
    ready_time = $realtime;
    check(ready_time > 152_000_000, $sformatf("memory ready after %0t ns, at least 152 us", ready_time / 1000));
    read_reg(20'h04, word);
    check(word == 32'h003F_0001, $sformatf("SPY_CONFIG reset value %08x", word));
    read_reg(20'h20, word);
    check(word == 32'h0000_017F, $sformatf("HRAM_TUNING reset value %08x", word));
    read_reg(20'h24, word, 8'h03);
    read_reg(20'h0C, word);
    check(word[1:0] == 2'b00, "spy stopped after start-up");

    // A sampled run of three records, stopped by command 200 cycles after
    // the third was accepted, so after its header row was written.
    write_reg(20'h04, 32'h003F_0001 | (RESIDUE << 4));
    write_reg(20'h00, 32'h1);
    repeat (40) @(posedge core_clk);
    read_reg(20'h0C, word);
    check(word[1:0] == 2'b01, $sformatf("spy running, SPY_STATUS %08x", word));
    read_reg(20'h1C, word, 8'h02);
    while (accepted_count < 3) @(posedge core_clk);
    repeat (200) @(posedge core_clk);
    check(tl_phase > 5'd3 && tl_phase < 5'd31, $sformatf("stop command away from the decision, phase %0d", tl_phase));
    write_reg(20'h00, 32'h2);
    do begin
      repeat (50) @(posedge core_clk);
      read_reg(20'h0C, word);
    end while (word[1:0] != 2'b00);
    check(word[4:2] == 3'b001, $sformatf("stop cause command, SPY_STATUS %08x", word));
    read_reg(20'h10, word);
    records = int'(word);
    read_reg(20'h14, word);
    check(word == 32'(records), $sformatf("SPY_POINTER %08x after %0d records", word, records));
    check(accepted_count == records && written_count == records,
          $sformatf("counters 244 and 247: %0d accepted, %0d written, %0d records", accepted_count, written_count, records));
    check(skipped_count == 0, "no capture skipped");

    // the memory as written, backdoor
    for (int i = 0; i < 320; i++) got[i] = u_memory.peek(22'(i));
    first_event = {got[0][5:0], got[1][15:10]};
    check(first_event[3:0] == 4'(RESIDUE), $sformatf("first record is event %0d", first_event));
    check(records == 3, $sformatf("%0d records, 3 expected", records));
    for (int k = 0; k < records; k++) begin
      for (int i = 0; i < 320; i++) got[i] = u_memory.peek(22'(512 * k + i));
      check(got[2][9] == (k == records - 1), $sformatf("record %0d of %0d has last %0d", k, records, got[2][9]));
      expected_record(first_event + 12'(16 * k), k, k == records - 1);
      check_record($sformatf("record %0d in memory", k));
    end

    // read back through the window, previous mode at tap 127 (the reset value)
    check_delays(127);
    for (int k = 0; k < records; k++) begin
      expected_record(first_event + 12'(16 * k), k, k == records - 1);
      window_record(k);
      check_record($sformatf("record %0d through the window, previous mode", k));
    end

    // and at tap 0 without previous, written once the last prefetch has
    // ended, so that the controller takes the new tap in its idle state
    repeat (100) @(posedge core_clk);
    write_reg(20'h20, 32'h0000_0000);
    repeat (400) @(posedge core_clk);
    expected_record(first_event, 0, records == 1);
    window_record(0);
    check_record("record 0 through the window at tap 0");
    check_delays(0);

    // back up from tap 0 and down from 127, each through a LOADN
    write_reg(20'h20, 32'h0000_0150);
    repeat (400) @(posedge core_clk);
    check_delays(80);
    write_reg(20'h20, 32'h0000_017F);
    repeat (400) @(posedge core_clk);
    write_reg(20'h20, 32'h0000_0028);
    repeat (400) @(posedge core_clk);
    check_delays(40);
    expected_record(first_event, 0, records == 1);
    window_record(0);
    check_record("record 0 through the window at tap 40");

    check(control_errors == 0, $sformatf("DQ delay control rules kept over %0d MOVE pulses (%0d errors)", moves, control_errors));
    check(end_moves == 0, $sformatf("no MOVE while a DQ delay sits at an end with CFLAG set (%0d)", end_moves));
    check(u_memory.errors == 0, $sformatf("HyperRAM model flagged %0d protocol errors", u_memory.errors));
`ifdef L1TT_SIM
    check(u_hram.assertion_failures == 0, $sformatf("%0d controller assertions failed", u_hram.assertion_failures));
`endif

    if (errors == 0) $display("PASS tb_spy: %0d checks", checks);
    else             $display("FAIL tb_spy: %0d of %0d checks failed", errors, checks);
    $display("spy: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #3_000_000_000;
    $display("FAIL tb_spy: time-out");
    $display("spy: %0d passed, %0d failed", checks - errors, errors + 1);
    $finish;
  end

endmodule
