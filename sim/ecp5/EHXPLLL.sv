// Behavioural EHXPLLL for simulation
`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // The model takes the frequency from the measured CLKI period and the
  // dividers, as the loop would. The output named by FEEDBK_PATH has its
  // rising edge on the CLKI rising edge, and every other output is placed
  // against it by CPHASE (one VCO period a step) and FPHASE (one eighth).
  // ENCLK*, dynamic phase, standby and CLKFB are not modelled. LOCK rises
  // after pll_lock_cycles reference cycles (plusarg, default 64).

  function automatic integer divider(input integer index);
    case (index)
      0: divider = CLKOP_DIV;
      1: divider = CLKOS_DIV;
      2: divider = CLKOS2_DIV;
      default: divider = CLKOS3_DIV;
    endcase
  endfunction

  function automatic real phase_steps(input integer index);
    case (index)
      0: phase_steps = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
      1: phase_steps = CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
      2: phase_steps = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: phase_steps = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  // string parameters of unequal length are compared as zero-extended vectors
  /* verilator lint_off WIDTHEXPAND */
  function automatic integer feedback_index();
    if (FEEDBK_PATH == "CLKOS") feedback_index = 1;
    else if (FEEDBK_PATH == "CLKOS2") feedback_index = 2;
    else if (FEEDBK_PATH == "CLKOS3") feedback_index = 3;
    else feedback_index = 0;
  endfunction

  function automatic bit enabled(input integer index);
    case (index)
      0: enabled = CLKOP_ENABLE == "ENABLED";
      1: enabled = CLKOS_ENABLE == "ENABLED";
      2: enabled = CLKOS2_ENABLE == "ENABLED";
      default: enabled = CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction
  /* verilator lint_on WIDTHEXPAND */

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  integer lock_cycles;
  real ref_period;
  real vco_period;
  real start_time;
  realtime first_ref;
  integer run_id;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    run_id = 0;
    if (!$value$plusargs("pll_lock_cycles=%d", lock_cycles)) lock_cycles = 64;
  end

  // reference measurement, start and lock
  /* verilator lint_off WAITCONST */
  initial forever begin
    wait (!RST);
    @(posedge CLKI);
    first_ref = $realtime;
    @(posedge CLKI);
    if (!RST) begin
      ref_period = $realtime - first_ref;
      vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * divider(feedback_index()));
      start_time = $realtime + ref_period * CLKI_DIV;
      if (enabled(0)) fork run_output(0, run_id); join_none
      if (enabled(1)) fork run_output(1, run_id); join_none
      if (enabled(2)) fork run_output(2, run_id); join_none
      if (enabled(3)) fork run_output(3, run_id); join_none
      fork
        begin
          // away from every output edge, so logic reset by LOCK starts on a
          // known edge
          repeat (lock_cycles) @(posedge CLKI);
          /* verilator lint_off ZERODLY */
          #(vco_period / 4.0);
          /* verilator lint_on ZERODLY */
          LOCK = 1'b1;
        end
      join_none
      wait (RST);
      disable fork;
      run_id = run_id + 1;
      LOCK = 1'b0;
      for (int i = 0; i < 4; i++) set_output(i, 1'b0);
    end
  end
  /* verilator lint_on WAITCONST */

  // one edge generator per output
  task automatic run_output(input integer index, input integer my_run);
    real half;
    real offset;
    real next;
    longint edge_count;
    half = vco_period * divider(index) / 2.0;
    offset = (phase_steps(index) - phase_steps(feedback_index())) * vco_period;
    while (offset < 0.0) offset = offset + 2.0 * half;
    edge_count = 0;
    forever begin
      next = start_time + offset + edge_count * half;
      /* verilator lint_off ZERODLY */
      if (next > $realtime) #(next - $realtime);
      /* verilator lint_on ZERODLY */
      if (RST || run_id != my_run) begin
        set_output(index, 1'b0);
        break;
      end
      set_output(index, edge_count[0] == 1'b0);
      edge_count++;
    end
  endtask

  task automatic set_output(input integer index, input bit value);
    case (index)
      0: CLKOP = value;
      1: CLKOS = value;
      2: CLKOS2 = value;
      default: CLKOS3 = value;
    endcase
  endtask

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
