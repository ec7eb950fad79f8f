// Behavioural ECLKSYNCB for simulation
`timescale 1ps/1ps
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  // STOP takes effect while the clock is low, so no pulse is cut short
  reg stopped;

  initial stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
