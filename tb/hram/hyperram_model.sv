`timescale 1ps/1ps

// Behavioural model of the 64 Mbit x8 HyperRAM on bank 0, for testbenches only.
// The first six CK edges of an access carry the command-address word CA[47:0].
// After the initial latency (doubled when RWDS was high during the command) one
// 16-bit word moves per clock, upper byte on the rising edge, with RWDS as read
// strobe or write mask. Protocol and timing faults are reported with $error and
// counted in errors and errors_of[].
module hyperram_model #(
  parameter int unsigned SEED = 1,
  parameter int REFRESH_PERCENT = 25,
  parameter int CA_CLOCKS_IN_LATENCY = 1,        // assumed
  parameter logic [15:0] ID0 = 16'h0C81,         // assumed
  parameter logic [15:0] ID1 = 16'h0000,         // assumed
  parameter logic [15:0] CR0_DEFAULT = 16'h8F1F, // assumed
  parameter logic [15:0] CR1_DEFAULT = 16'hFFC1, // assumed

  // timing in ps
  parameter longint T_VCS = 150_000_000,         // assumed
  parameter longint T_RP = 200_000,              // assumed
  parameter longint T_RH = 200_000,              // assumed
  parameter longint T_CSM = 4_000_000,           // refresh interval below 85 C
  parameter longint T_CSHI = 10_000,             // assumed
  parameter longint T_ACC = 36_000,              // assumed
  parameter longint T_DSV = 5_000,               // assumed
  parameter int T_CKDS_MIN = 1_000,              // assumed
  parameter int T_CKDS_MAX = 5_500,              // assumed
  parameter int T_DSS = 600,                     // assumed
  parameter longint T_CSS = 3_000,               // assumed, CS# low to first CK edge
  parameter longint T_IS = 1_000,                // assumed, DQ and RWDS setup to CK
  parameter longint T_IH = 1_000                 // assumed, DQ and RWDS hold from CK
) (
  input  wire       ck,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire       ck_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire       cs_n,
  input  wire       reset_n,
  inout  wire       rwds,
  inout  wire [7:0] dq
);

  localparam int WORDS = 1 << 22;

  // error kinds, the index into errors_of[] and check_enable
  localparam bit [3:0] ERR_CSM = 4'd0;
  localparam bit [3:0] ERR_CSHI = 4'd1;
  localparam bit [3:0] ERR_EARLY = 4'd2;
  localparam bit [3:0] ERR_CK_IN_RESET = 4'd3;
  localparam bit [3:0] ERR_CONTENTION = 4'd4;
  localparam bit [3:0] ERR_COMMAND = 4'd5;
  localparam bit [3:0] ERR_REGISTER = 4'd6;
  localparam bit [3:0] ERR_LATENCY = 4'd7;
  localparam bit [3:0] ERR_RESET_PULSE = 4'd8;
  localparam bit [3:0] ERR_CS_SETUP = 4'd9;
  localparam bit [3:0] ERR_DQ_TIMING = 4'd10;
  localparam bit [3:0] ERR_RWDS_TIMING = 4'd11;
  localparam int ERR_KINDS = 12;

  int errors = 0;
  int errors_of [ERR_KINDS];
  bit [ERR_KINDS-1:0] check_enable = '1;

  // testbench controls
  int refresh_mode = 0;       // 0 random, 1 every access, 2 never
  int delay_mode = 0;         // 0 random per access, 1 fixed_ckds
  int fixed_ckds = T_CKDS_MAX;

  // statistics
  int accesses = 0;
  int double_latency_accesses = 0;

  logic [15:0] cr0 = CR0_DEFAULT;
  logic [15:0] cr1 = CR1_DEFAULT;
  bit [15:0] memory [WORDS];
  bit written [WORDS];

  // pin drivers
  logic [7:0] dq_out = 8'h00;
  logic dq_oe = 1'b0;
  logic rwds_out = 1'b0;
  logic rwds_oe = 1'b0;
  assign dq = dq_oe ? dq_out : 8'hzz;
  assign rwds = rwds_oe ? rwds_out : 1'bz;

  // access state
  bit active = 1'b0;
  int unsigned access_id = 0;
  longint cs_fall_time = 0;
  longint cs_rise_time = -1;
  longint ready_time = T_VCS;
  longint reset_fall_time = 0;
  bit reset_seen = 1'b0;
  bit reset_clock_flagged = 1'b0;
  bit csm_flagged = 1'b0;
  bit contention_flagged = 1'b0;
  longint last_rise_time = 0;
  longint ck_period = 0;
  int edge_count = 0;
  logic [47:0] ca = '0;
  bit is_read, is_register, is_linear, is_double;
  int data_edge = 0;
  int unsigned address = 0;
  int unsigned burst_start = 0;
  int words_done = 0;
  int ckds = T_CKDS_MAX;
  logic [15:0] read_word_value = 16'h0000;
  logic [7:0] register_high = 8'h00;

  // input timing, times of the last change and of the last edge that sampled
  longint dq_change_time = 0;
  longint rwds_change_time = 0;
  longint dq_sample_time = -1;
  longint rwds_sample_time = -1;
  bit dq_timing_flagged = 1'b0;
  bit rwds_timing_flagged = 1'b0;

  bit [31:0] rng = 32'h1;
  initial begin
    rng = SEED ^ 32'h9E37_79B9;
    if (rng == 0) rng = 32'h1;
  end

  // xorshift32, so that both simulators draw the same collisions for a seed
  function automatic bit [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  task automatic flag(input bit [3:0] kind, input string text);
    if (check_enable[kind]) begin
      errors++;
      errors_of[kind]++;
      $error("hyperram_model: %s", text);
    end
  endtask

  // backdoor
  function automatic logic [15:0] peek(input bit [21:0] word_address);
    return written[word_address] ? memory[word_address] : ~word_address[15:0];
  endfunction

  function automatic void poke(input bit [21:0] word_address, input logic [15:0] value);
    memory[word_address] = value;
    written[word_address] = 1'b1;
  endfunction

  task automatic set_read_delay(input int ckds_ps);
    delay_mode = 1;
    fixed_ckds = ckds_ps;
  endtask

  task automatic set_random_read_delay();
    delay_mode = 0;
  endtask

  task automatic force_refresh(input int mode);
    refresh_mode = mode;
  endtask

  function automatic int latency_clocks();
    case (cr0[7:4])
      4'b0000: return 5;
      4'b0001: return 6;
      4'b0010: return 7;
      4'b1110: return 3;
      4'b1111: return 4;
      default: return 6;
    endcase
  endfunction

  function automatic bit latency_code_defined(input logic [3:0] code);
    case (code)
      4'b0000, 4'b0001, 4'b0010, 4'b1110, 4'b1111: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int unsigned wrap_words();
    case (cr0[1:0])
      2'b00: return 64;
      2'b01: return 32;
      2'b10: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic logic [15:0] register_value(input int unsigned register_address);
    case (register_address)
      32'h0000_0000: return ID0;
      32'h0000_0001: return ID1;
      32'h0000_0800: return cr0;
      32'h0000_0801: return cr1;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit refresh_collision();
    if (refresh_mode == 1) return 1'b1;
    if (refresh_mode == 2) return 1'b0;
    return (next_random() % 100) < REFRESH_PERCENT;
  endfunction

  // Hybrid bursts (CR0[2] low) wrap once through the group and then go on
  // linearly from the start of the next group.
  function automatic void advance();
    int unsigned group;
    int unsigned base;
    words_done++;
    if (is_linear) begin
      address = (address + 1) % WORDS;
    end else begin
      group = wrap_words();
      base = burst_start & ~(group - 1);
      if (!cr0[2] && words_done == group)
        address = (base + group) % WORDS;
      else if (!cr0[2] && words_done > group)
        address = (address + 1) % WORDS;
      else
        address = (address & ~(group - 1)) | ((address + 1) & (group - 1));
    end
  endfunction

  function automatic void finish_access();
    active = 1'b0;
    dq_oe = 1'b0;
    rwds_oe = 1'b0;
  endfunction

  // power-up and reset
  always @(negedge reset_n) begin
    reset_fall_time = $time;
    reset_seen = 1'b1;
    reset_clock_flagged = 1'b0;
    cr0 = CR0_DEFAULT;
    cr1 = CR1_DEFAULT;
    if (active) finish_access();
  end

  always @(posedge reset_n) begin
    if (reset_seen && $time - reset_fall_time < T_RP)
      flag(ERR_RESET_PULSE, $sformatf("RESET# low for %0d ps, shorter than tRP (%0d ps)",
                                      $time - reset_fall_time, T_RP));
    if ($time + T_RH > ready_time) ready_time = $time + T_RH;
  end

  always @(posedge ck) begin
    if (reset_n === 1'b0 && !reset_clock_flagged) begin
      reset_clock_flagged = 1'b1;
      flag(ERR_CK_IN_RESET, "CK toggles while RESET# is low");
    end
  end

  // chip select
  always @(negedge cs_n) begin
    if (reset_n !== 1'b1) begin
      flag(ERR_EARLY, "CS# low while RESET# is low, access ignored");
    end else begin
      if ($time < ready_time)
        flag(ERR_EARLY, $sformatf("CS# low %0d ps before the power-up or reset time has passed",
                                  ready_time - $time));
      if (cs_rise_time >= 0 && $time - cs_rise_time < T_CSHI)
        flag(ERR_CSHI, $sformatf("CS# high for %0d ps between accesses, under tCSHI (%0d ps)",
                                 $time - cs_rise_time, T_CSHI));
      start_access();
    end
  end

  always @(posedge cs_n) begin
    if (active) begin
      check_csm();
      if (edge_count < 6)
        flag(ERR_COMMAND, $sformatf("CS# high after %0d of the 6 command-address edges", edge_count));
      else if (!is_read && is_register && edge_count < 8)
        flag(ERR_COMMAND, "CS# high before the data word of a register write");
      finish_access();
    end
    cs_rise_time = $time;
  end

  task automatic start_access();
    access_id++;
    active = 1'b1;
    accesses++;
    edge_count = 0;
    ca = '0;
    words_done = 0;
    csm_flagged = 1'b0;
    contention_flagged = 1'b0;
    dq_timing_flagged = 1'b0;
    rwds_timing_flagged = 1'b0;
    cs_fall_time = $time;
    is_double = cr0[3] || refresh_collision();
    if (is_double) double_latency_accesses++;
    ckds = (delay_mode == 1) ? fixed_ckds
                             : T_CKDS_MIN + int'(next_random() % (T_CKDS_MAX - T_CKDS_MIN + 1));
  endtask

  // The latency indicator goes out before the command is known, so register
  // writes get it as well. It has its own process so that the wait never
  // hides a CS# edge from the start of an access.
  always @(negedge cs_n) begin : indicator
    #(T_DSV);
    if (active && cs_fall_time == $time - T_DSV) begin
      rwds_out = is_double;
      rwds_oe = 1'b1;
    end
  end

  task automatic check_csm();
    if (!csm_flagged && $time - cs_fall_time > T_CSM) begin
      csm_flagged = 1'b1;
      flag(ERR_CSM, $sformatf("CS# low for %0d ps, over tCSM (%0d ps)", $time - cs_fall_time, T_CSM));
    end
  endtask

  // Setup at a CK edge that samples DQ (strobe 0) or the RWDS write mask
  // (strobe 1). The hold side is checked when the pin next changes.
  task automatic check_setup(input bit strobe);
    longint setup;
    setup = $time - (strobe ? rwds_change_time : dq_change_time);
    if (setup < T_IS)
      timing_flag(strobe, $sformatf("changed %0d ps before the CK edge that samples it, under tIS (%0d ps)",
                                    setup, T_IS));
    if (strobe) rwds_sample_time = $time;
    else dq_sample_time = $time;
  endtask

  task automatic timing_flag(input bit strobe, input string text);
    if (strobe && !rwds_timing_flagged) begin
      rwds_timing_flagged = 1'b1;
      flag(ERR_RWDS_TIMING, {"RWDS ", text});
    end
    if (!strobe && !dq_timing_flagged) begin
      dq_timing_flagged = 1'b1;
      flag(ERR_DQ_TIMING, {"DQ ", text});
    end
  endtask

  // hold, also after CS# rises behind the last sampled edge
  always @(dq) begin
    if (dq_sample_time >= 0 && $time - dq_sample_time < T_IH)
      timing_flag(1'b0, $sformatf("changed %0d ps after the CK edge that sampled it, under tIH (%0d ps)",
                                  $time - dq_sample_time, T_IH));
    dq_change_time = $time;
  end

  always @(rwds) begin
    if (rwds_sample_time >= 0 && $time - rwds_sample_time < T_IH)
      timing_flag(1'b1, $sformatf("changed %0d ps after the CK edge that sampled it, under tIH (%0d ps)",
                                  $time - rwds_sample_time, T_IH));
    rwds_change_time = $time;
  end

  // command decode after the sixth edge
  task automatic decode_command();
    int latency;
    is_read = ca[47];
    is_register = ca[46];
    is_linear = ca[45];
    if (is_register)
      address = {ca[44:16], ca[2:0]};
    else
      address = {10'b0, ca[34:16], ca[2:0]};
    burst_start = address;
    latency = latency_clocks();
    data_edge = 2 * (3 - CA_CLOCKS_IN_LATENCY) + 2 * latency * (is_double ? 2 : 1);
    if ((is_read || !is_register) && latency * ck_period < T_ACC)
      flag(ERR_LATENCY, $sformatf("%0d latency clocks of %0d ps are shorter than tACC (%0d ps)",
                                  latency, ck_period, T_ACC));
  endtask

  task automatic write_register(input logic [15:0] value);
    case (address)
      32'h0000_0800: begin
        if (!latency_code_defined(value[7:4]))
          flag(ERR_REGISTER, $sformatf("CR0 write %h has a reserved latency code, ignored", value));
        else
          cr0 = value;
        if (!value[15])
          $display("hyperram_model: %0t CR0[15] low asks for deep power-down, which is not modelled", $time);
      end
      32'h0000_0801: cr1 = value;
      default:
        flag(ERR_REGISTER, $sformatf("write %h to register address %h, read-only or undefined",
                                     value, address));
    endcase
  endtask

  // One CK edge: sample the command or write data, or choose the read byte.
  // Returns what to put on the pins after this edge.
  task automatic take_edge(input bit rising, output bit drive_data, output logic [7:0] value,
                           output bit drive_strobe, output logic strobe, output bit free_strobe);
    int e;
    int n;
    logic [15:0] word;
    e = edge_count;
    edge_count++;
    drive_data = 1'b0;
    value = 8'h00;
    drive_strobe = 1'b0;
    strobe = 1'b0;
    free_strobe = 1'b0;
    check_csm();
    if (rising) begin
      if (e > 0) ck_period = $time - last_rise_time;
      last_rise_time = $time;
    end
    if (e == 0 && $time - cs_fall_time < T_CSS)
      flag(ERR_CS_SETUP, $sformatf("CS# fell %0d ps before the first CK edge, under tCSS (%0d ps)",
                                   $time - cs_fall_time, T_CSS));
    if (e < 6 || (!is_read && (is_register ? e < 8 : e >= data_edge)))
      check_setup(1'b0);
    if (e >= 6 && !is_read && !is_register && e >= data_edge)
      check_setup(1'b1);

    if (e < 6) begin
      ca = {ca[39:0], dq};
      if (e == 5) begin
        decode_command();
        if (is_read) drive_strobe = 1'b1;
        else free_strobe = 1'b1;
      end
    end else if (!is_read && is_register) begin
      if (e == 6) register_high = dq;
      else if (e == 7) write_register({register_high, dq});
    end else if (e >= data_edge) begin
      n = e - data_edge;
      if (is_read) begin
        if (n % 2 == 0) begin
          if (is_register) begin
            read_word_value = register_value(address);
          end else begin
            read_word_value = peek(address[21:0]);
            advance();
          end
        end
        drive_data = 1'b1;
        value = (n % 2 == 0) ? read_word_value[15:8] : read_word_value[7:0];
        drive_strobe = 1'b1;
        strobe = (n % 2 == 0);
      end else begin
        word = peek(address[21:0]);
        if (rwds !== 1'b1) begin
          if (n % 2 == 0) word[15:8] = dq;
          else word[7:0] = dq;
          poke(address[21:0], word);
        end
        if (n % 2 == 1) advance();
      end
    end
  endtask

  // RWDS moves ckds after the CK edge. DQ is invalid from T_DSS before to
  // T_DSS after that edge, so the capture sees the narrowest window.
  task automatic drive_pins(input int unsigned id, input int delay, input bit drive_data,
                            input logic [7:0] value, input bit drive_strobe, input logic strobe,
                            input bit free_strobe);
    if (delay > T_DSS) #(delay - T_DSS);
    if (!active || id != access_id) return;
    if (drive_data) begin
      dq_out = 8'(next_random());
      dq_oe = 1'b1;
    end

    #(T_DSS);
    if (!active || id != access_id) return;
    if (drive_strobe) begin
      rwds_out = strobe;
      rwds_oe = 1'b1;
    end
    if (free_strobe) rwds_oe = 1'b0;

    #(T_DSS);
    if (!active || id != access_id) return;
    if (drive_data) dq_out = value;
  endtask

  // Rising and falling edges have their own processes because the output
  // delay can be longer than half a CK period.
  always @(posedge ck) begin : rising_edge
    bit drive_data, drive_strobe, strobe, free_strobe;
    logic [7:0] value;
    int unsigned id;
    if (active && cs_n === 1'b0) begin
      id = access_id;
      take_edge(1'b1, drive_data, value, drive_strobe, strobe, free_strobe);
      if (drive_data || drive_strobe || free_strobe)
        drive_pins(id, ckds, drive_data, value, drive_strobe, strobe, free_strobe);
    end
  end

  always @(negedge ck) begin : falling_edge
    bit drive_data, drive_strobe, strobe, free_strobe;
    logic [7:0] value;
    int unsigned id;
    if (active && cs_n === 1'b0 && edge_count > 0) begin
      id = access_id;
      take_edge(1'b0, drive_data, value, drive_strobe, strobe, free_strobe);
      if (drive_data || drive_strobe || free_strobe)
        drive_pins(id, ckds, drive_data, value, drive_strobe, strobe, free_strobe);
    end
  end

  // Both sides driving. Icarus resolves the clash to X and Verilator ORs the
  // drivers, so the check compares the pin with our own driver 1 ps after any
  // change, once the nets have settled.
  always @(dq or dq_out or dq_oe or rwds or rwds_out or rwds_oe) begin
    #1;
    if (active && !contention_flagged &&
        ((dq_oe && dq !== dq_out) || (rwds_oe && rwds !== rwds_out))) begin
      contention_flagged = 1'b1;
      flag(ERR_CONTENTION, $sformatf("DQ or RWDS driven by both sides (DQ %h, ours %h, RWDS %b, ours %b)",
                                     dq, dq_out, rwds, rwds_out));
    end
  end

endmodule
