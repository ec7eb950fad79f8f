// Behavioural CLKDIVF for simulation
`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0",
  // 0 or 1: the number of extra CLKI rising edges swallowed after reset,
  // overridden by the plusarg clkdivf_phase
  parameter integer START_PHASE = 0
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  CDIVX
);

  // Only DIV "2.0" and "4.0" are modelled. The output toggles on CLKI rising
  // edges. START_PHASE picks which of the two possible phases the divider
  // starts in after RST. Every ALIGNWD pulse, seen as a rising level at a
  // CLKI rising edge, holds the output for one extra CLKI period however
  // long the pulse lasts.

  integer half_count;
  integer start_phase;
  integer count;
  integer hold;
  reg align_seen;

  initial begin
    if (DIV == "2.0") half_count = 1;
    else if (DIV == "4.0") half_count = 2;
    else begin
      $display("CLKDIVF %m: DIV %s is not modelled", DIV);
      $fatal(1);
    end
    if (!$value$plusargs("clkdivf_phase=%d", start_phase)) start_phase = START_PHASE;
    CDIVX = 1'b0;
    count = 0;
    hold = start_phase;
    align_seen = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX <= 1'b0;
      count <= 0;
      hold <= start_phase;
      align_seen <= 1'b0;
    end else if (hold > 0) begin
      hold <= hold - 1;
      align_seen <= ALIGNWD;
    end else if (ALIGNWD && !align_seen) begin
      align_seen <= 1'b1;
    end else if (count == half_count - 1) begin
      CDIVX <= ~CDIVX;
      count <= 0;
      align_seen <= ALIGNWD;
    end else begin
      count <= count + 1;
      align_seen <= ALIGNWD;
    end
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
