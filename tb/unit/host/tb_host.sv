// Unit testbench of l1tt_host, driven through the SPI pins
`timescale 1ns/1ps

module tb_host;

  // a nonzero preset runs only the saturation test
  parameter logic [47:0] PRESET = 48'h0;
  // NARROW gives the counters increment widths of 0 to 8 bits. SHORT_COUNTER
  // declares that counter one bit narrower than its stimulus, a bad input that
  // the width check must catch.
  parameter bit NARROW        = 1'b0;
  parameter int SHORT_COUNTER = -1;

  localparam int COUNTERS = 256;
  localparam int ENGINES  = 12;

  // A write acts from the third cycle after its request on the bus.
  localparam longint ACTION = 3;

  // increment widths
  // Counter 0 counts events, 8 is the unused counter of the directed tests
  // and 9 takes a step of 200.
  function automatic int stimulus_width(input int k);
    if (!NARROW) return 8;
    if (k == 0) return 1;
    if (k == 8) return 0;
    if (k == 9) return 8;
    return k % 9;
  endfunction

  function automatic logic [4*COUNTERS-1:0] declared_widths();
    logic [4*COUNTERS-1:0] widths;
    for (int k = 0; k < COUNTERS; k++)
      widths[4*k +: 4] = 4'(stimulus_width(k) - (k == SHORT_COUNTER ? 1 : 0));
    return widths;
  endfunction

  localparam logic [4*COUNTERS-1:0] WIDTHS = declared_widths();

  // clock, stimulus changes on the falling edge
  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  logic rst = 1'b1;
  logic rst_link, rst_spi;
  logic [5:0] rst_link_reg;

  assign rst_link = rst;
  assign rst_spi  = rst;
  assign rst_link_reg = {6{rst}};

  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire  spi_miso, spi_miso_oe;

  logic timeline_arm, timeline_arm_spy, pipe_reset_req, pipe_reset_ahead, tx_reset_req, hram_reset_req;
  logic [5:0] rx_reset_req;
  logic [6:0] read_offset;
  logic [5:0][4:0] arrival_offset;
  logic [5:0][7:0] source_id;
  logic [3:0] tx_type;
  logic [7:0] board_id;
  logic [5:0] irq_mask;
  logic [5:0][31:0] link_train_ctrl;
  logic [5:0][1:0][31:0] link_train_reg;
  logic [31:0] train_value [6][2];

  for (genvar n = 0; n < 6; n++) begin : g_train
    assign link_train_reg[n][0] = train_value[n][0];
    assign link_train_reg[n][1] = train_value[n][1];
  end
  logic [4:0] tl_phase = '0;
  logic active_bank, commit_busy;
  logic tw_valid, tw_bank;
  logic [5:0] tw_tagger_sel;
  logic [15:0] tw_engine_sel;
  logic [1:0] tw_table;
  logic [9:0] tw_index;
  logic [31:0] tw_data;
  logic [5:0][31:0] link_status_reg;
  logic [11:0] link_codes = '0;
  logic [11:0] tl_event = '0;
  logic armed = 1'b0, is_set = 1'b0, pll_locked = 1'b0, tx_phase_found = 1'b0;
  logic hram_not_ready = 1'b0, hram_pll_locked = 1'b0;
  logic pipe_in_reset = 1'b0, tx_in_reset = 1'b0;
  logic [5:0] rx_in_reset = '0;
  logic [COUNTERS-1:0][7:0] cnt_inc = '0;
  logic ext_req, ext_we;
  logic [19:0] ext_addr;
  logic [31:0] ext_wdata;
  logic ext_ack = 1'b0;
  logic [7:0] ext_status = '0;
  logic [31:0] ext_rdata = '0;

  l1tt_host #(
    .ENGINES(ENGINES), .COUNTERS(COUNTERS), .INCREMENT_WIDTHS(WIDTHS), .COUNT_PRESET(PRESET)
  ) u_host (.*);

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // timeline
  // The host takes the next phase as well, so the bench runs a cycle ahead
  // and the phase follows it. A jump puts the timeline on phase 0 two cycles
  // later and lets it run.
  logic tl_run = 1'b1;
  logic tl_jump = 1'b0;
  logic [4:0]  phase_ahead = 5'd1;
  logic [11:0] event_ahead = '0;
  always @(negedge clk) begin
    tl_phase <= phase_ahead;
    tl_event <= event_ahead;
    if (tl_jump) begin
      phase_ahead <= 5'd0;
      event_ahead <= event_ahead + 12'd1;
      tl_jump     = 1'b0;
      tl_run      = 1'b1;
    end else if (tl_run) begin
      phase_ahead <= phase_ahead + 5'd1;
      if (phase_ahead == 5'd31) event_ahead <= event_ahead + 12'd1;
    end
  end

  logic [4:0] phase_next;
  assign phase_next = phase_ahead;

  always @(posedge clk) cycle <= cycle + 1;

  // bus monitor
  logic        bus_we = 1'b0;
  logic [23:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  longint     last_req_cycle = 0;
  logic [4:0] last_req_phase;
  logic [11:0] last_req_event;
  int         requests = 0;
  logic       req_previous = 1'b0;

  always @(posedge clk) begin
    req_previous <= u_host.rb_req;
    if (u_host.rb_req) begin
      bus_we    = u_host.rb_we;
      bus_addr  = u_host.rb_addr;
      bus_wdata = u_host.rb_wdata;
      requests++;
      last_req_cycle = cycle;
      last_req_phase = tl_phase;
      last_req_event = tl_event;
      check(!req_previous, "rb_req longer than one cycle");
    end
  end

  // table write monitor
  int         table_writes = 0;
  logic [5:0] seen_tagger_sel;
  logic [15:0] seen_engine_sel;
  logic [1:0] seen_table;
  logic [9:0] seen_index;
  logic [31:0] seen_data;
  logic       seen_bank;

  always @(posedge clk) begin
    if (tw_valid) begin
      table_writes++;
      seen_tagger_sel = tw_tagger_sel;
      seen_engine_sel = tw_engine_sel;
      seen_table      = tw_table;
      seen_index      = tw_index;
      seen_data       = tw_data;
      seen_bank       = tw_bank;
    end
  end

  // spy unit stand-in, answering each ext_req after ext_delay cycles
  int          ext_delay = 1;
  logic [7:0]  ext_answer = 8'h00;
  int          ext_countdown = -1;
  int          ext_requests = 0;
  logic        ext_req_previous = 1'b0;
  longint      ext_req_cycle = 0, ext_ack_cycle = 0, answer_cycle = 0;
  logic        seen_ext_we;
  logic [19:0] seen_ext_addr;
  logic [31:0] seen_ext_wdata;

  always @(posedge clk) begin
    ext_req_previous <= ext_req;
    if (ext_req) begin
      check(!ext_req_previous, "ext_req longer than one cycle");
      check(ext_countdown < 0, "ext_req while a request is outstanding");
      ext_requests++;
      ext_req_cycle  = cycle;
      seen_ext_we    = ext_we;
      seen_ext_addr  = ext_addr;
      seen_ext_wdata = ext_wdata;
      ext_countdown  = ext_delay - 1;
    end
    if (ext_ack) ext_ack_cycle = cycle;
    if (u_host.rb_ack) answer_cycle = cycle;
  end

  always @(negedge clk) begin
    ext_ack <= 1'b0;
    if (ext_countdown == 0) begin
      ext_ack    <= 1'b1;
      ext_status <= ext_answer;
      // a refusal carries data here, which the host must not pass on
      ext_rdata  <= ext_answer == 8'h00 ? {12'hE57, seen_ext_addr} : 32'hBAD0_BAD0;
      ext_countdown = -1;
    end else if (ext_countdown > 0) begin
      ext_countdown--;
    end
  end

  // cycles from the answer of a read to the MISO load that sends it
  longint read_margin = -1;
  always @(posedge clk) begin
    if (u_host.u_spi.load && u_host.u_spi.sck_fall && u_host.u_spi.is_read) read_margin = cycle - answer_cycle;
  end

  // pulse monitor: length and count of every high run
  logic [8:0] pulse_bits;
  assign pulse_bits = {timeline_arm, tx_reset_req, rx_reset_req, pipe_reset_req};
  int pulse_run [9];
  int pulse_last [9];
  int pulse_count [9];
  longint pulse_start [9];

  initial for (int i = 0; i < 9; i++) begin
    pulse_run[i] = 0;
    pulse_last[i] = 0;
    pulse_count[i] = 0;
  end

  always @(posedge clk) begin
    for (int i = 0; i < 9; i++) begin
      if (pulse_bits[i]) begin
        if (pulse_run[i] == 0) pulse_start[i] = cycle;
        pulse_run[i]++;
      end else if (pulse_run[i] != 0) begin
        pulse_last[i] = pulse_run[i];
        pulse_count[i]++;
        pulse_run[i] = 0;
      end
    end
  end

  // commit monitor
  logic   bank_previous = 1'b0, busy_previous = 1'b0;
  longint flip_cycle = 0, busy_rise_cycle = 0, busy_fall_cycle = 0;
  logic [4:0] flip_phase;
  int     flips = 0;

  always @(posedge clk) begin
    bank_previous <= active_bank;
    busy_previous <= commit_busy;
    if (!rst && active_bank !== bank_previous) begin
      flips++;
      flip_cycle = cycle;
      flip_phase = tl_phase;
    end
    if (!rst && commit_busy && !busy_previous) busy_rise_cycle = cycle;
    if (!rst && !commit_busy && busy_previous) busy_fall_cycle = cycle;
  end

  // counter reference
  // The reference follows the snapshot rule on its own: a CONTROL write with
  // bit 3 arms it, and the next phase 0 copies the values before that
  // cycle's increments. A clear (bit 11) zeroes them at the same point, so
  // the increments of that phase 0 cycle count after it.
  logic [47:0] ref_value [COUNTERS];
  logic        ref_overflow [COUNTERS];
  logic [48:0] ref_held [COUNTERS];
  logic        ref_snapshot_pending = 1'b0;
  logic        ref_clear_pending = 1'b0;
  int          ref_snapshots = 0;
  longint      ref_snapshot_cycle = 0;
  longint      ref_clear_cycle = 0;

  always @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < COUNTERS; k++) begin
        ref_value[k]    = PRESET;
        ref_overflow[k] = 1'b0;
        ref_held[k]     = '0;
      end
      ref_snapshot_pending = 1'b0;
      ref_clear_pending    = 1'b0;
    end else begin
      if (ref_snapshot_pending && tl_phase == 5'd0) begin
        for (int k = 0; k < COUNTERS; k++) ref_held[k] = {ref_overflow[k], ref_value[k]};
        ref_snapshot_pending = 1'b0;
        ref_snapshots++;
        ref_snapshot_cycle = cycle;
      end
      if (ref_clear_pending && tl_phase == 5'd0) begin
        for (int k = 0; k < COUNTERS; k++) begin
          ref_value[k]    = '0;
          ref_overflow[k] = 1'b0;
        end
        ref_clear_pending = 1'b0;
        ref_clear_cycle   = cycle;
      end
      // armed when the host accepts the CONTROL write, the cycle before it acts
      if (u_host.rb_ack && u_host.rb_status == 8'h00 && bus_we && bus_addr == 24'h000008) begin
        if (bus_wdata[3])  ref_snapshot_pending = 1'b1;
        if (bus_wdata[11]) ref_clear_pending = 1'b1;
      end
      // skip the walk in idle cycles to keep the simulation short
      if (cnt_inc != '0 || (is_set && tl_phase == 5'd0)) for (int k = 0; k < COUNTERS; k++) begin
        logic [48:0] sum;
        logic [7:0]  step;
        step = (k == 0) ? {7'h0, is_set && tl_phase == 5'd0} : cnt_inc[k];
        sum  = {1'b0, ref_value[k]} + {41'h0, step};
        if (sum[48]) begin
          ref_value[k]    = '1;
          ref_overflow[k] = 1'b1;
        end else begin
          ref_value[k] = sum[47:0];
        end
      end
    end
  end

  // counter stimulus
  // Counters 5 to 9 are kept for directed tests and get no random increments.
  logic random_counts = 1'b0;
  logic [7:0] directed_inc [5:9];
  initial for (int k = 5; k <= 9; k++) directed_inc[k] = '0;

  longint big_step_cycle = 0;
  always @(posedge clk) if (cnt_inc[9] == 8'd200) big_step_cycle = cycle;

  always @(negedge clk) begin
    if (random_counts) begin
      for (int k = 0; k < COUNTERS; k++)
        cnt_inc[k] <= (($urandom % 4) == 0) ? 8'($urandom) & 8'((9'd1 << stimulus_width(k)) - 9'd1) : 8'h00;
    end else begin
      cnt_inc <= '0;
    end
    for (int k = 5; k <= 9; k++) cnt_inc[k] <= directed_inc[k];
  end

  // SPI host, SCK high for sck_high when it is set, else for sck_half
  real sck_half = 50.0;
  real sck_high = 0.0;

  // Stream bit i of out_bits is bit 127-i, and the MISO bit sampled with it
  // lands at the same place in in_bits. A cut at bit c raises CS# after c bits.
  task automatic spi_shift(input logic [127:0] out_bits, input int bits, input int cut,
                           output logic [127:0] in_bits);
    in_bits = '0;
    spi_cs_n = 1'b0;
    #(sck_half);
    for (int i = 0; i < bits; i++) begin
      if (cut >= 0 && i == cut) break;
      spi_mosi = out_bits[127-i];
      #(sck_half);
      in_bits[127-i] = spi_miso;
      if (i == 2) check(spi_miso_oe === 1'b1, "MISO driven while selected");
      spi_sck = 1'b1;
      #(sck_high > 0.0 ? sck_high : sck_half);
      spi_sck = 1'b0;
    end
    #(sck_half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * sck_half);
    check(spi_miso_oe === 1'b0, "MISO released while CS# is high");
  endtask

  task automatic spi_write(input logic [23:0] addr, input logic [31:0] data, output logic [7:0] status);
    logic [127:0] received;
    spi_shift({8'h02, addr, data, 64'h0}, 72, -1, received);
    status = received[63:56];
  endtask

  task automatic spi_read(input logic [23:0] addr, output logic [31:0] data, output logic [7:0] status);
    logic [127:0] received;
    spi_shift({8'h0B, addr, 96'h0}, 88, -1, received);
    data   = received[79:48];
    status = received[47:40];
  endtask

  // A write into the spy space has 16 turnaround SCK before its status.
  task automatic spi_ext_write(input logic [23:0] addr, input logic [31:0] data, output logic [7:0] status);
    logic [127:0] received;
    spi_shift({8'h02, addr, data, 64'h0}, 88, -1, received);
    check(received[63:48] === 16'h0, "MISO low in the turnaround of a spy write");
    status = received[47:40];
  endtask

  task automatic expect_write(input logic [23:0] addr, input logic [31:0] data, input logic [7:0] want,
                              input string what);
    logic [7:0] status;
    spi_write(addr, data, status);
    check(status === want, $sformatf("%s: write 0x%06h status 0x%02h, expected 0x%02h", what, addr, status, want));
  endtask

  task automatic expect_read(input logic [23:0] addr, input logic [31:0] want_data, input logic [7:0] want,
                             input string what);
    logic [31:0] data;
    logic [7:0]  status;
    spi_read(addr, data, status);
    check(status === want, $sformatf("%s: read 0x%06h status 0x%02h, expected 0x%02h", what, addr, status, want));
    check(data === want_data, $sformatf("%s: read 0x%06h gave 0x%08h, expected 0x%08h", what, addr, data, want_data));
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_phase_zero;
    do @(posedge clk); while (tl_phase != 5'd0);
  endtask

  // release of a reset input in a chosen cycle around the request
  // Mode 1 drops the reset input so that rb_req lands in the first cycle out
  // of reset, mode 2 one cycle later so that rb_req is the last cycle in it.
  int         release_mode = 0;
  int         release_bit = 0;
  int         release_target = 0;  // 0 pipeline, 1 to 6 rx 0 to 5, 7 tx
  longint     release_cycle = 0;

  task automatic drop_reset_input;
    if (release_target == 0) pipe_in_reset <= 1'b0;
    else if (release_target == 7) tx_in_reset <= 1'b0;
    else rx_in_reset[release_target - 1] <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (release_mode != 0 && u_host.u_spi.sck_rise && u_host.u_spi.bit_count == 7'(release_bit)) begin
      if (release_mode == 1) begin
        drop_reset_input();
        release_cycle = cycle + 1;
        release_mode = 0;
      end else begin
        @(posedge clk);
        drop_reset_input();
        release_cycle = cycle + 1;
        release_mode = 0;
      end
    end
  end

  // counter read helper
  task automatic expect_counter(input int k, input logic [48:0] want, input string what);
    logic [31:0] low, high;
    logic [7:0]  status_low, status_high;
    spi_read(24'h010000 + 24'(8 * k), low, status_low);
    spi_read(24'h010004 + 24'(8 * k), high, status_high);
    check(status_low === 8'h00 && status_high === 8'h00, $sformatf("%s: counter %0d read status", what, k));
    check({high[31], high[15:0], low} === want && high[30:16] === '0,
          $sformatf("%s: counter %0d read {%0d, 0x%012h}, expected {%0d, 0x%012h}", what, k,
                    high[31], {high[15:0], low}, want[48], want[47:0]));
  endtask

  task automatic request_snapshot;
    expect_write(24'h000008, 32'h8, 8'h00, "snapshot");
    wait (ref_snapshot_pending == 1'b0);
    wait_cycles(2);
  endtask

  // tests
  logic [31:0] data;
  logic [7:0]  status;
  logic [127:0] received;
  int          requests_before, writes_before;
  logic [31:0] status_want;

  task automatic test_global_registers;
    $display("global registers");
    expect_read(24'h000000, 32'h4C31_5454, 8'h00, "ID");
    expect_read(24'h000004, {8'h00, 8'd6, 8'd8, 8'(ENGINES)}, 8'h00, "CONFIG");
    expect_read(24'h000008, 32'h0, 8'h00, "CONTROL reads zero");
    expect_read(24'h000010, 32'd48, 8'h00, "READ_OFFSET reset");
    expect_read(24'h000018, 32'h0, 8'h00, "TX_TYPE reset");

    // STATUS with two input patterns
    link_codes = 12'hA5C; armed = 1'b1; is_set = 1'b0; pll_locked = 1'b1; tx_phase_found = 1'b0;
    wait_cycles(2);
    expect_read(24'h00000C, {4'h0, 12'hA5C, 8'h00, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0},
                8'h00, "STATUS pattern 1");
    link_codes = 12'h5A3; armed = 1'b0; is_set = 1'b1; pll_locked = 1'b0; tx_phase_found = 1'b1;
    wait_cycles(2);
    expect_read(24'h00000C, {4'h0, 12'h5A3, 8'h00, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0},
                8'h00, "STATUS pattern 2");

    // TIMELINE at the cycle of the request
    spi_read(24'h000014, data, status);
    check(status === 8'h00 && data === {11'h0, last_req_phase, 4'h0, last_req_event},
          $sformatf("TIMELINE read 0x%08h, timeline at the request (%0d, %0d)", data, last_req_event, last_req_phase));

    // READ_OFFSET
    expect_write(24'h000010, 32'hFFFF_FF9B, 8'h00, "READ_OFFSET");
    check(read_offset === 7'h1B, "read_offset output");
    expect_read(24'h000010, 32'h1B, 8'h00, "READ_OFFSET read back");
    expect_write(24'h000010, 32'd48, 8'h00, "READ_OFFSET restore");

    // IRQ_MASK
    expect_read(24'h00001C, 32'h3F, 8'h00, "IRQ_MASK reset value");
    expect_write(24'h00001C, 32'hFFFF_FF25, 8'h00, "IRQ_MASK");
    check(irq_mask === 6'h25, "irq_mask output");
    expect_read(24'h00001C, 32'h25, 8'h00, "IRQ_MASK read back");
    expect_write(24'h00001C, 32'h3F, 8'h00, "IRQ_MASK restore");

    // TX_TYPE
    expect_write(24'h000018, 32'hFFFF_A5F9, 8'h00, "TX_TYPE");
    check(tx_type === 4'h9 && board_id === 8'hA5, "tx_type and board_id outputs");
    expect_read(24'h000018, 32'h0000_A509, 8'h00, "TX_TYPE read back");

    // read-only registers keep their value
    expect_write(24'h000000, 32'h1234_5678, 8'h00, "ID write ignored");
    expect_read(24'h000000, 32'h4C31_5454, 8'h00, "ID after write");
    expect_write(24'h000014, 32'h1234_5678, 8'h00, "TIMELINE write ignored");
    expect_write(24'h000004, 32'h1234_5678, 8'h00, "CONFIG write ignored");
    expect_read(24'h000004, {8'h00, 8'd6, 8'd8, 8'(ENGINES)}, 8'h00, "CONFIG after write");
  endtask

  task automatic test_link_registers;
    $display("link registers");
    for (int n = 0; n < 6; n++) link_status_reg[n] = 32'h1000_0001 * (n + 3) ^ 32'h00F0_0F00;
    for (int n = 0; n < 6; n++) begin
      logic [23:0] base;
      base = 24'h000100 + 24'(32 * n);
      expect_read(base, link_status_reg[n], 8'h00, $sformatf("LINK_STATUS %0d", n));
      expect_read(base + 24'h4, 32'h0, 8'h00, $sformatf("ARRIVAL_OFFSET %0d reset", n));
      expect_read(base + 24'h8, 32'(n), 8'h00, $sformatf("SOURCE_ID %0d reset", n));
      expect_write(base + 24'h4, 32'hFFFF_FFE0 | 32'(n * 4 + 1), 8'h00, $sformatf("ARRIVAL_OFFSET %0d", n));
      expect_write(base + 24'h8, 32'hFFFF_FF00 | 32'(8'hC0 + n), 8'h00, $sformatf("SOURCE_ID %0d", n));
      expect_write(base, 32'hFFFF_FFFF, 8'h00, $sformatf("LINK_STATUS %0d write ignored", n));
    end
    // training registers, carried without looking at their fields
    for (int n = 0; n < 6; n++) begin
      train_value[n][0] = 32'hC0DE_0000 | 32'(n);
      train_value[n][1] = ~(32'h5EED_0000 | 32'(n << 8));
    end
    for (int n = 0; n < 6; n++) begin
      logic [23:0] base;
      base = 24'h000100 + 24'(32 * n);
      expect_read(base + 24'hC, train_value[n][0], 8'h00, $sformatf("link %0d training 0x0C", n));
      expect_read(base + 24'h10, train_value[n][1], 8'h00, $sformatf("link %0d training 0x10", n));
      expect_read(base + 24'h14, 32'h0, 8'h00, $sformatf("link %0d training control reset", n));
      expect_write(base + 24'h14, 32'hA5A5_0000 ^ 32'(n * 32'h0101_0101), 8'h00, $sformatf("link %0d training control", n));
      expect_write(base + 24'hC, 32'hFFFF_FFFF, 8'h00, $sformatf("link %0d training 0x0C write ignored", n));
    end
    for (int n = 0; n < 6; n++) begin
      logic [23:0] base;
      base = 24'h000100 + 24'(32 * n);
      check(link_train_ctrl[n] === (32'hA5A5_0000 ^ 32'(n * 32'h0101_0101)), $sformatf("link_train_ctrl[%0d] output", n));
      expect_read(base + 24'h14, 32'hA5A5_0000 ^ 32'(n * 32'h0101_0101), 8'h00,
                  $sformatf("link %0d training control read back", n));
      expect_read(base + 24'hC, train_value[n][0], 8'h00, $sformatf("link %0d training 0x0C after write", n));
    end
    for (int n = 0; n < 6; n++) begin
      logic [23:0] base;
      base = 24'h000100 + 24'(32 * n);
      check(arrival_offset[n] === 5'(n * 4 + 1), $sformatf("arrival_offset[%0d] output", n));
      check(source_id[n] === 8'(8'hC0 + n), $sformatf("source_id[%0d] output", n));
      expect_read(base + 24'h4, 32'(n * 4 + 1), 8'h00, $sformatf("ARRIVAL_OFFSET %0d read back", n));
      expect_read(base + 24'h8, 32'(8'hC0 + n), 8'h00, $sformatf("SOURCE_ID %0d read back", n));
    end
  endtask

  task automatic test_unmapped;
    logic [23:0] holes [12];
    $display("unmapped addresses and unknown command");
    holes = '{24'h000024, 24'h000020, 24'h000002, 24'h000118, 24'h0001C0, 24'h010800,
              24'h100400, 24'h160000, 24'h103000, 24'h2C0000, 24'h200200, 24'h400000};
    foreach (holes[i]) begin
      requests_before = requests;
      writes_before   = table_writes;
      expect_read(holes[i], 32'h0, 8'h03, "unmapped");
      expect_write(holes[i], 32'hFFFF_FFFF, 8'h03, "unmapped");
      check(requests == requests_before + 2, "unmapped accesses reach the bus");
      check(table_writes == writes_before, "unmapped write reaches the table bus");
    end
    expect_read(24'h000010, 32'd48, 8'h00, "READ_OFFSET untouched by unmapped writes");

    // unknown command: no request, 0x04 in every byte after the command
    requests_before = requests;
    spi_shift({8'h55, 24'h000010, 96'h0}, 88, -1, received);
    for (int b = 1; b < 11; b++)
      check(received[127 - 8 * b -: 8] === 8'h04, $sformatf("unknown command, byte %0d reads 0x%02h", b,
                                                            received[127 - 8 * b -: 8]));
    check(requests == requests_before, "unknown command makes a request");
  endtask

  task automatic test_tables;
    $display("table writes");
    // tagger tables, one tagger and all of them
    for (int t = 0; t < 6; t++) begin
      writes_before = table_writes;
      expect_write(24'h100000 + 24'(t << 16) + 24'h3FC, 32'hA000_0000 + 32'(t), 8'h00, "layer pair table");
      check(table_writes == writes_before + 1 && seen_tagger_sel === 6'(1 << t) && seen_engine_sel === '0
            && seen_table === 2'd0 && seen_index === 10'd255 && seen_data === 32'hA000_0000 + 32'(t)
            && seen_bank === ~active_bank, $sformatf("layer pair write of tagger %0d on the table bus", t));
      expect_write(24'h101000 + 24'(t << 16) + 24'hFFC, 32'h0000_0007, 8'h00, "region table");
      check(table_writes == writes_before + 2 && seen_tagger_sel === 6'(1 << t) && seen_table === 2'd1
            && seen_index === 10'd1023 && seen_data === 32'h7, $sformatf("region write of tagger %0d", t));
    end
    expect_write(24'h170000 + 24'h10, 32'h1234_5678, 8'h00, "layer pair broadcast");
    check(seen_tagger_sel === 6'h3F && seen_table === 2'd0 && seen_index === 10'd4, "broadcast layer pair");
    expect_write(24'h171000 + 24'h20, 32'h5, 8'h00, "region broadcast");
    check(seen_tagger_sel === 6'h3F && seen_table === 2'd1 && seen_index === 10'd8, "broadcast region");

    // engine tables
    for (int e = 0; e < ENGINES; e++) begin
      writes_before = table_writes;
      expect_write(24'h200000 + 24'(e << 16) + 24'h1FC, 32'h0000_F00D, 8'h00, "window table");
      check(seen_engine_sel === 16'(1 << e) && seen_tagger_sel === '0 && seen_table === 2'd0
            && seen_index === 10'd127, $sformatf("window write of engine %0d", e));
      expect_write(24'h201000 + 24'(e << 16), 32'h0003_FFFF, 8'h00, "inverse dr table");
      check(seen_engine_sel === 16'(1 << e) && seen_table === 2'd1 && seen_index === 10'd0
            && seen_data === 32'h0003_FFFF, $sformatf("inverse dr write of engine %0d", e));
      expect_write(24'h202000 + 24'(e << 16) + 24'hC, 32'hDEAD_BEEF, 8'h00, "cut table");
      check(seen_engine_sel === 16'(1 << e) && seen_table === 2'd2 && seen_index === 10'd3
            && seen_data === 32'hDEAD_BEEF, $sformatf("cut write of engine %0d", e));
      check(table_writes == writes_before + 3, "engine table writes counted");
    end

    // write only, read as zero
    expect_read(24'h100000, 32'h0, 8'h00, "layer pair read");
    expect_read(24'h202000, 32'h0, 8'h00, "cut table read");
  endtask

  task automatic test_refusals;
    $display("refusals while in reset");
    // link registers during the rx reset of that link only
    for (int n = 0; n < 6; n++) begin
      logic [23:0] base;
      base = 24'h000100 + 24'(32 * n);
      @(negedge clk) rx_in_reset[n] = 1'b1;
      expect_read(base, 32'h0, 8'h01, $sformatf("LINK_STATUS %0d in reset", n));
      expect_write(base + 24'h4, 32'h3, 8'h01, $sformatf("ARRIVAL_OFFSET %0d in reset", n));
      expect_write(base + 24'h8, 32'h77, 8'h01, $sformatf("SOURCE_ID %0d in reset", n));
      expect_write(base + 24'h14, 32'h77, 8'h01, $sformatf("training control %0d in reset", n));
      expect_read(base + 24'h10, 32'h0, 8'h01, $sformatf("training 0x10 of link %0d in reset", n));
      check(arrival_offset[n] === 5'(n * 4 + 1) && source_id[n] === 8'(8'hC0 + n)
            && link_train_ctrl[n] === (32'hA5A5_0000 ^ 32'(n * 32'h0101_0101)),
            $sformatf("link %0d registers unchanged by a refused write", n));
      expect_read(24'h000100 + 24'(32 * ((n + 1) % 6)) + 24'h8, 32'(8'hC0 + (n + 1) % 6), 8'h00,
                  "other link not refused");
      @(negedge clk) rx_in_reset[n] = 1'b0;
    end

    // tables during the pipeline reset
    @(negedge clk) pipe_in_reset = 1'b1;
    writes_before = table_writes;
    expect_write(24'h100000, 32'h1, 8'h01, "tagger table in pipeline reset");
    expect_write(24'h201000, 32'h1, 8'h01, "engine table in pipeline reset");
    expect_write(24'h171000, 32'h1, 8'h01, "broadcast in pipeline reset");
    expect_read(24'h100000, 32'h0, 8'h01, "table read in pipeline reset");
    check(table_writes == writes_before, "refused table write reached the table bus");
    expect_write(24'h000010, 32'd50, 8'h00, "READ_OFFSET during pipeline reset");
    expect_read(24'h000010, 32'd50, 8'h00, "READ_OFFSET during pipeline reset");
    expect_write(24'h000010, 32'd48, 8'h00, "READ_OFFSET restore");
    @(negedge clk) pipe_in_reset = 1'b0;

    // TX_TYPE during the tx reset
    @(negedge clk) tx_in_reset = 1'b1;
    expect_write(24'h000018, 32'h0000_3302, 8'h01, "TX_TYPE in tx reset");
    expect_read(24'h000018, 32'h0, 8'h01, "TX_TYPE read in tx reset");
    check(tx_type === 4'h9 && board_id === 8'hA5, "TX_TYPE unchanged by a refused write");
    @(negedge clk) tx_in_reset = 1'b0;
  endtask

  // The request must fall exactly in the first cycle out of reset (accepted)
  // or in the last cycle in it (refused).
  task automatic test_first_cycle_after_reset;
    logic [7:0] st;
    $display("first cycle after a reset");
    for (int target = 0; target < 8; target++) begin
      for (int mode = 1; mode <= 2; mode++) begin
        logic [23:0] addr;
        logic [31:0] value;
        logic        want_accept;
        want_accept = mode == 1;
        if (target == 0) begin
          addr = 24'h202004; value = 32'h0000_0100 + 32'(mode);
        end else if (target == 7) begin
          addr = 24'h000018; value = {16'h0, 8'h10 + 8'(mode), 8'h01};
        end else begin
          addr = 24'h000104 + 24'(32 * (target - 1)); value = 32'(mode + 10);
        end
        @(negedge clk);
        if (target == 0) pipe_in_reset = 1'b1;
        else if (target == 7) tx_in_reset = 1'b1;
        else rx_in_reset[target - 1] = 1'b1;
        writes_before  = table_writes;
        release_target = target;
        release_bit    = 63;
        release_mode   = mode;
        spi_write(addr, value, st);
        check(release_mode == 0, "reset release hook fired");
        check(last_req_cycle == (mode == 1 ? release_cycle : release_cycle - 1),
              $sformatf("target %0d mode %0d: request in cycle %0d, reset ended in cycle %0d",
                        target, mode, last_req_cycle, release_cycle));
        check(st === (want_accept ? 8'h00 : 8'h01),
              $sformatf("target %0d, %s cycle: status 0x%02h", target,
                        want_accept ? "first free" : "last reset", st));
        if (target == 0)
          check((table_writes == writes_before + 1) == want_accept
                && (!want_accept || (seen_data === value && seen_table === 2'd2)), "table write at the boundary");
        else if (target == 7)
          check((board_id === 8'h10 + 8'(mode)) == want_accept, "TX_TYPE write at the boundary");
        else
          check((arrival_offset[target - 1] === 5'(mode + 10)) == want_accept, "link write at the boundary");
      end
    end

    // a read lands on the boundary too
    @(negedge clk) rx_in_reset[2] = 1'b1;
    release_target = 3;
    release_bit    = 31;
    release_mode   = 1;
    spi_read(24'h000108 + 24'(64), data, st);
    check(last_req_cycle == release_cycle && st === 8'h00 && data === 32'hC2,
          "read in the first cycle after the rx reset");

    // restore the link and tx registers
    for (int n = 0; n < 6; n++)
      expect_write(24'h000104 + 24'(32 * n), 32'(n * 4 + 1), 8'h00, "ARRIVAL_OFFSET restore");
    expect_write(24'h000018, 32'h0000_A509, 8'h00, "TX_TYPE restore");
  endtask

  task automatic test_control_pulses;
    int runs_before [9];
    $display("control pulses");
    for (int i = 0; i < 9; i++) runs_before[i] = pulse_count[i];
    expect_write(24'h000008, 32'h0000_0002, 8'h00, "pipeline reset");
    wait_cycles(20);
    check(pulse_count[0] == runs_before[0] + 1 && pulse_last[0] == 16, $sformatf("pipeline reset pulse of %0d cycles", pulse_last[0]));
    check(pulse_start[0] == last_req_cycle + ACTION, $sformatf("pipeline reset starts %0d cycles after the write",
                                                               pulse_start[0] - last_req_cycle));
    check(pulse_count[8] == runs_before[8], "no timeline arm on a pipeline reset");

    for (int n = 0; n < 6; n++) begin
      expect_write(24'h000008, 32'(1 << (4 + n)), 8'h00, "rx reset");
      wait_cycles(20);
      check(pulse_count[1 + n] == runs_before[1 + n] + 1 && pulse_last[1 + n] == 16,
            $sformatf("rx reset %0d pulse of %0d cycles", n, pulse_last[1 + n]));
      for (int m = 0; m < 6; m++)
        if (m != n) check(pulse_count[1 + m] == runs_before[1 + m] + (m < n), "rx reset of another link");
    end

    expect_write(24'h000008, 32'h0000_0400, 8'h00, "tx reset");
    wait_cycles(20);
    check(pulse_count[7] == runs_before[7] + 1 && pulse_last[7] == 16, "tx reset pulse of 16 cycles");

    expect_write(24'h000008, 32'h0000_0001, 8'h00, "timeline set");
    wait_cycles(20);
    check(pulse_count[8] == runs_before[8] + 1 && pulse_last[8] == 1 && pulse_start[8] == last_req_cycle + ACTION,
          "timeline arm for one cycle after the write");
    check(pulse_count[0] == runs_before[0] + 2 && pulse_last[0] == 16 && pulse_start[0] == last_req_cycle + ACTION,
          "timeline set resets the pipeline for 16 cycles");
    check(pulse_count[7] == runs_before[7] + 1, "no extra tx reset");
  endtask

  // The timeline is held away from phase 0 to keep a commit pending, and made
  // to jump to phase 0 while an access is on the wire to land that access in
  // the drain after the flip. At 10 MHz SCK a whole access is longer than the
  // busy time, so neither case occurs otherwise.
  int  jump_at_bit = -1;
  always @(posedge clk) begin
    if (jump_at_bit >= 0 && u_host.u_spi.sck_rise && u_host.u_spi.bit_count == 7'(jump_at_bit)) begin
      tl_jump = 1'b1;
      jump_at_bit = -1;
    end
  end

  task automatic hold_timeline;
    do @(posedge clk); while (tl_phase != 5'd3);
    tl_run = 1'b0;
    wait_cycles(2);
  endtask

  function automatic logic [31:0] status_word(input logic bank, input logic busy);
    return {4'h0, link_codes, 8'h00, tx_phase_found, pll_locked, tx_in_reset, pipe_in_reset,
            is_set, armed, bank, busy};
  endfunction

  task automatic test_commit;
    logic   bank_before;
    longint commit_request;
    $display("commit");
    bank_before = active_bank;
    check(!commit_busy, "idle before the commit");

    // pending while the timeline is held
    hold_timeline();
    expect_write(24'h000008, 32'h4, 8'h00, "commit");
    commit_request = last_req_cycle;
    check(busy_rise_cycle == commit_request + ACTION, $sformatf("busy %0d cycles after the commit write",
                                                                busy_rise_cycle - commit_request));
    expect_read(24'h00000C, status_word(bank_before, 1'b1), 8'h00, "STATUS while the commit waits");
    writes_before = table_writes;
    expect_write(24'h100000, 32'h1, 8'h02, "table write while the commit waits");
    expect_write(24'h170000, 32'h1, 8'h02, "broadcast write while the commit waits");
    expect_write(24'h200000, 32'h1, 8'h02, "engine table write while the commit waits");
    expect_write(24'h00000C, 32'h4, 8'h00, "STATUS write is no commit");
    expect_write(24'h000008, 32'h0000_000C, 8'h02, "second commit with a snapshot while busy");
    check(!ref_snapshot_pending && !u_host.snapshot_pending, "refused CONTROL write left nothing behind");
    check(table_writes == writes_before, "refused table write reached the table bus");
    expect_read(24'h100000, 32'h0, 8'h00, "table read while busy");
    expect_write(24'h000010, 32'd48, 8'h00, "other register while busy");
    check(flips == 0 && active_bank == bank_before, "no flip away from phase 0");

    // flip at phase 0, then 128 busy cycles
    tl_run = 1'b1;
    wait (!commit_busy);
    wait_cycles(2);
    check(flips == 1 && active_bank == ~bank_before, "one flip for the commit");
    check(flip_phase == 5'd1, $sformatf("flip seen in phase %0d", flip_phase));
    check(busy_fall_cycle - flip_cycle == 127, $sformatf("busy for %0d cycles after phase 0", busy_fall_cycle - flip_cycle + 1));

    expect_write(24'h101004, 32'h3, 8'h00, "table write after the commit");
    check(seen_bank === ~active_bank && seen_bank === bank_before, "table write goes to the new shadow bank");
    expect_read(24'h00000C, status_word(~bank_before, 1'b0), 8'h00, "STATUS after the commit");

    // accesses in the drain after the flip
    hold_timeline();
    expect_write(24'h000008, 32'h4, 8'h00, "second commit");
    writes_before = table_writes;
    jump_at_bit = 56;
    expect_write(24'h101008, 32'h3, 8'h02, "table write in the drain");
    check(last_req_cycle > flip_cycle && last_req_cycle - flip_cycle < 127 && flip_phase == 5'd1,
          $sformatf("table write %0d cycles after the flip", last_req_cycle - flip_cycle));
    check(table_writes == writes_before, "refused table write in the drain reached the table bus");
    wait (!commit_busy);
    hold_timeline();
    expect_write(24'h000008, 32'h4, 8'h00, "third commit");
    jump_at_bit = 24;
    expect_read(24'h00000C, status_word(~bank_before, 1'b1), 8'h00, "STATUS in the drain");
    check(last_req_cycle > flip_cycle && last_req_cycle - flip_cycle < 127, "STATUS read in the drain");
    wait (!commit_busy);
    wait_cycles(2);
    check(flips == 3 && active_bank == ~bank_before, "three flips");
    check(busy_fall_cycle - flip_cycle == 127, "drain of the third commit");
  endtask

  // Spy space at 10 MHz SCK, with the unit answering after 1 and 64 cycles
  task automatic test_ext_port;
    logic [23:0] addr;
    int          requests_seen;
    $display("spy register port");
    sck_half = 50.0;
    for (int round = 0; round < 2; round++) begin
      ext_delay = round == 0 ? 1 : 64;

      ext_answer = 8'h00;
      addr = 24'h300000 + 24'(round * 24'h4_5670) + 24'h3FC;
      requests_seen = ext_requests;
      expect_read(addr, {12'hE57, addr[19:0]}, 8'h00, $sformatf("spy read, answer after %0d", ext_delay));
      check(ext_requests == requests_seen + 1 && !seen_ext_we && seen_ext_addr === addr[19:0],
            "spy read on the ext port");
      check(ext_ack_cycle - ext_req_cycle == longint'(ext_delay), $sformatf("responder answered after %0d cycles",
                                                                 ext_ack_cycle - ext_req_cycle));
      $display("spy read, answer after %0d cycles: sent %0d cycles after the host answered", ext_delay, read_margin);
      spi_ext_write(addr + 24'h4, 32'hFACE_0000 + 32'(round), status);
      check(status === 8'h00, $sformatf("spy write status 0x%02h", status));
      check(ext_requests == requests_seen + 2 && seen_ext_we && seen_ext_addr === addr[19:0] + 20'h4
            && seen_ext_wdata === 32'hFACE_0000 + 32'(round), "spy write on the ext port");

      ext_answer = 8'h01;
      expect_read(24'h3FFFFC, 32'h0, 8'h01, "spy read refused in reset");
      spi_ext_write(24'h3FFFFC, 32'h1, status);
      check(status === 8'h01, $sformatf("spy write in reset, status 0x%02h", status));

      ext_answer = 8'h03;
      expect_read(24'h300000, 32'h0, 8'h03, "spy read of an unmapped address");
      spi_ext_write(24'h300000, 32'h1, status);
      check(status === 8'h03, $sformatf("spy write to an unmapped address, status 0x%02h", status));
      check(ext_requests == requests_seen + 6, "every spy access reaches the ext port");
    end

    // unaligned: refused by the host, nothing on the ext port
    requests_seen = ext_requests;
    expect_read(24'h300002, 32'h0, 8'h03, "unaligned spy read");
    spi_ext_write(24'h300001, 32'h1, status);
    check(status === 8'h03, $sformatf("unaligned spy write, status 0x%02h", status));
    check(ext_requests == requests_seen, "unaligned spy access reached the ext port");

    // memory not ready: refused by the host, nothing on the ext port
    hram_not_ready = 1'b1;
    expect_read(24'h30000C, 32'h0, 8'h01, "spy read while the memory is not ready");
    spi_ext_write(24'h300008, 32'h1, status);
    check(status === 8'h01, $sformatf("spy write while the memory is not ready, status 0x%02h", status));
    check(ext_requests == requests_seen, "spy access reached the ext port while the memory was not ready");
    hram_not_ready = 1'b0;
    ext_delay = 1;
    ext_answer = 8'h00;
  endtask

  task automatic test_counters;
    int fixed [5];
    $display("counters");
    is_set = 1'b1;
    random_counts = 1'b1;
    wait_cycles(3000);
    request_snapshot();
    random_counts = 1'b0;
    if (NARROW) begin
      for (int k = 0; k < COUNTERS; k++) expect_counter(k, ref_held[k], "snapshot");
    end else begin
      fixed = '{0, 1, 2, 3, 4};
      for (int i = 0; i < 5; i++) expect_counter(fixed[i], ref_held[fixed[i]], "snapshot");
      for (int k = 10; k < COUNTERS; k += 13) expect_counter(k, ref_held[k], "snapshot");
      expect_counter(COUNTERS - 1, ref_held[COUNTERS - 1], "snapshot");
    end
    check(ref_held[0][47:0] > 50, "event counter moved");

    // counters keep counting, reads stay on the snapshot
    random_counts = 1'b1;
    wait_cycles(500);
    random_counts = 1'b0;
    expect_counter(12, ref_held[12], "held between snapshots");

    // snapshot against an increment in its own cycle
    for (int i = 0; i < 5; i++) begin
      @(posedge clk) directed_inc[9] = 8'd1;
      @(posedge clk) directed_inc[9] = 8'd0;
    end
    wait_cycles(4);
    fork
      request_snapshot();
      begin
        // raise counter 9's increment for exactly the snapshot cycle
        wait (ref_snapshot_pending);
        while (1) begin
          @(posedge clk);
          if (tl_phase == 5'd31) begin
            directed_inc[9] = 8'd200;
            @(posedge clk) directed_inc[9] = 8'd0;
            break;
          end
        end
      end
    join
    check(ref_snapshot_cycle == big_step_cycle, $sformatf("increment in cycle %0d, snapshot in cycle %0d",
                                                          big_step_cycle, ref_snapshot_cycle));
    expect_counter(9, 49'd5, "snapshot before its cycle's increment");
    request_snapshot();
    expect_counter(9, 49'd205, "next snapshot includes it");
    expect_counter(0, ref_held[0], "event counter");
    expect_counter(8, 49'd0, "unused counter");

    // snapshot and clear in one write, against an increment in their cycle
    random_counts = 1'b1;
    fork
      expect_write(24'h000008, 32'h808, 8'h00, "snapshot and clear");
      begin
        wait (ref_clear_pending);
        while (1) begin
          @(posedge clk);
          if (tl_phase == 5'd31) begin
            directed_inc[9] = 8'd200;
            @(posedge clk) directed_inc[9] = 8'd0;
            break;
          end
        end
      end
    join
    wait (!ref_clear_pending);
    wait_cycles(400);
    random_counts = 1'b0;
    wait_cycles(4);
    check(ref_clear_cycle == big_step_cycle && ref_snapshot_cycle == ref_clear_cycle,
          $sformatf("increment in cycle %0d, clear in cycle %0d, snapshot in cycle %0d",
                    big_step_cycle, ref_clear_cycle, ref_snapshot_cycle));
    expect_counter(9, 49'd205, "snapshot taken with the clear");
    for (int k = 10; k < COUNTERS; k += 13) expect_counter(k, ref_held[k], "snapshot taken with the clear");
    request_snapshot();
    expect_counter(9, 49'd200, "clear keeps its own cycle's increment");
    expect_counter(0, ref_held[0], "event counter after the clear");
    for (int k = 1; k < COUNTERS; k += 11) expect_counter(k, ref_held[k], "after the clear");
    is_set = 1'b0;
  endtask

  task automatic test_cut_short;
    $display("transfers cut short");
    requests_before = requests;
    for (int cut = 1; cut < 64; cut += 7) begin
      spi_shift({8'h02, 24'h000010, 32'h0000_0011, 64'h0}, 72, cut, received);
    end
    spi_shift({8'h02, 24'h000010, 32'h0000_0011, 64'h0}, 72, 63, received);
    spi_shift({8'h02, 24'h100000, 32'h0000_0011, 64'h0}, 72, 63, received);
    spi_shift({8'h0B, 24'h000010, 96'h0}, 88, 31, received);
    check(requests == requests_before, $sformatf("%0d requests from cut transfers", requests - requests_before));
    check(read_offset === 7'd48, "cut write changed READ_OFFSET");
    expect_read(24'h000010, 32'd48, 8'h00, "READ_OFFSET after cut writes");

    // the write is done once its last data bit is in, status or not
    requests_before = requests;
    spi_shift({8'h02, 24'h000010, 32'h0000_0021, 64'h0}, 72, 66, received);
    check(requests == requests_before + 1 && read_offset === 7'h21, "write cut during its status");
    expect_write(24'h000010, 32'd48, 8'h00, "READ_OFFSET restore");

    // a read cut during its data still leaves the next transfer clean
    spi_shift({8'h0B, 24'h000000, 96'h0}, 88, 60, received);
    expect_read(24'h000000, 32'h4C31_5454, 8'h00, "ID after a cut read");
  endtask

  task automatic test_sck_rates;
    $display("SCK rates");
    sck_half = 500.0;
    expect_write(24'h000010, 32'd40, 8'h00, "write at 1 MHz");
    expect_read(24'h000010, 32'd40, 8'h00, "read at 1 MHz");
    sck_half = 51.3;
    expect_write(24'h000010, 32'd48, 8'h00, "write at 9.7 MHz");
    expect_read(24'h000010, 32'd48, 8'h00, "read at 9.7 MHz");

    // 10 MHz with SCK high for 40 ns, where a write's status is loaded three
    // cycles after its request
    sck_half = 60.0;
    sck_high = 40.0;
    expect_write(24'h000020, 32'h1, 8'h03, "unmapped write, SCK high 40 ns");
    @(negedge clk) tx_in_reset = 1'b1;
    expect_write(24'h000018, 32'h1, 8'h01, "write in reset, SCK high 40 ns");
    @(negedge clk) tx_in_reset = 1'b0;
    expect_write(24'h000010, 32'd47, 8'h00, "write, SCK high 40 ns");
    expect_read(24'h000010, 32'd47, 8'h00, "read, SCK high 40 ns");
    expect_write(24'h000010, 32'd48, 8'h00, "READ_OFFSET restore");
    sck_high = 0.0;
    sck_half = 50.0;
  endtask

  task automatic test_saturation;
    $display("saturation from 0x%012h", PRESET);
    // counter 5 runs past the top, 6 stops exactly on it, 7 stays put
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      directed_inc[5] = 8'd255;
      directed_inc[6] = (i < 39) ? 8'd1 : 8'd0;
    end
    @(posedge clk);
    directed_inc[5] = 8'd0;
    directed_inc[6] = 8'd0;
    wait_cycles(4);
    request_snapshot();
    check(ref_held[5] == {1'b1, 48'hFFFF_FFFF_FFFF}, "reference counter 5 saturated");
    expect_counter(5, {1'b1, 48'hFFFF_FFFF_FFFF}, "saturated with overflow");
    expect_counter(6, {1'b0, PRESET + 48'd39}, "on the top without overflow");
    expect_counter(7, {1'b0, PRESET}, "untouched");

    // stays saturated, one more step sets the flag on 6
    @(posedge clk) directed_inc[6] = 8'd1;
    @(posedge clk) directed_inc[6] = 8'd0;
    @(posedge clk) directed_inc[5] = 8'd1;
    @(posedge clk) directed_inc[5] = 8'd0;
    wait_cycles(4);
    request_snapshot();
    expect_counter(5, {1'b1, 48'hFFFF_FFFF_FFFF}, "still saturated");
    expect_counter(6, {1'b1, 48'hFFFF_FFFF_FFFF}, "overflow past the top");

    // Counter 7 steps past the top in the cycle before the snapshot's phase 0,
    // so the snapshot's own add is the first to see the overflow.
    fork
      request_snapshot();
      begin
        wait (ref_snapshot_pending);
        while (1) begin
          @(posedge clk);
          if (tl_phase == 5'd30) begin
            directed_inc[7] = 8'd255;
            @(posedge clk) directed_inc[7] = 8'd0;
            break;
          end
        end
      end
    join
    expect_counter(7, {1'b1, 48'hFFFF_FFFF_FFFF}, "overflow seen first by the snapshot");

    // a clear restarts the saturated counters and the preset one
    expect_write(24'h000008, 32'h800, 8'h00, "clear");
    wait (!ref_clear_pending);
    @(posedge clk) directed_inc[5] = 8'd3;
    @(posedge clk) directed_inc[5] = 8'd0;
    wait_cycles(4);
    request_snapshot();
    expect_counter(5, 49'd3, "restarted after the clear");
    expect_counter(6, 49'd0, "cleared with its overflow flag");
    expect_counter(7, 49'd0, "cleared from the preset");
  endtask

  // main
  initial begin
    for (int n = 0; n < 6; n++) begin
      link_status_reg[n] = '0;
      train_value[n][0] = '0;
      train_value[n][1] = '0;
    end
    repeat (5) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    wait_cycles(5);

    check(!timeline_arm && !pipe_reset_req && rx_reset_req == '0 && !tx_reset_req && !tw_valid
          && !commit_busy && active_bank == 1'b0 && spi_miso_oe == 1'b0, "outputs after reset");
    check(read_offset == 7'd48 && tx_type == '0 && board_id == '0, "register reset values");
    for (int n = 0; n < 6; n++)
      check(arrival_offset[n] == '0 && source_id[n] == 8'(n), "link register reset values");

    if (PRESET != 48'h0) begin
      test_saturation();
    end else begin
      test_global_registers();
      test_link_registers();
      test_unmapped();
      test_tables();
      test_refusals();
      test_first_cycle_after_reset();
      test_control_pulses();
      test_commit();
      test_ext_port();
      test_counters();
      test_cut_short();
      test_sck_rates();
    end

    wait_cycles(10);
    if (errors == 0) $display("PASS: %0d checks", checks);
    else $display("FAIL: %0d of %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
