// Behavioural DELAYG for simulation
`timescale 1ps/1ps
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  output reg  Z
);

  // One tap is taken as 25 ps. That figure is assumed, not a datasheet value.
  // Modes other than USER_DEFINED are modelled as zero taps.
  localparam integer TAP_PS = 25;
  localparam integer DELAY_PS = DEL_MODE == "USER_DEFINED" ? DEL_VALUE * TAP_PS : 0;

  initial Z = 1'b0;

  always @(A) Z <= #(DELAY_PS) A;

endmodule
