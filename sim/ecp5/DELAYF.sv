// Behavioural DELAYF for simulation
`timescale 1ps/1ps
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output wire CFLAG
);

  // One tap is taken as 25 ps (assumed). LOADN low reloads DEL_VALUE, and a
  // rising edge on MOVE adds a tap (DIRECTION 0) or removes one (DIRECTION 1).
  // CFLAG is set at tap 127 after an up move or a LOADN and at tap 0 after a
  // down move.
  localparam integer TAP_PS = 25;
  localparam integer MAX_TAPS = 127;
  localparam integer START_TAPS = DEL_MODE == "USER_DEFINED" ? DEL_VALUE : 0;

  integer taps;
  logic   loaded;
  logic   went_down;

  // The vendor's simulation model ignores MOVE while CFLAG is set, and a
  // LOADN to DEL_VALUE 127 leaves it set. Its CFLAG at power-up depends on
  // the order of its initial blocks, so we ignore every MOVE until the first
  // LOADN as well, the strictest reading.
  logic blocked;

  assign blocked = !loaded || CFLAG;

  // Every edge of A is queued with its own delay, so the line carries pulses
  // shorter than its delay as the device does. An intra-assignment delay is
  // inertial in Verilator and swallowed every bit once the delay passed one
  // bit period. An edge is never put ahead of one queued before it.
  realtime due [$];
  logic    level [$];
  realtime last_due;
  event    queued;

  initial begin
    Z = 1'b0;
    taps = START_TAPS;
    loaded = 1'b0;
    went_down = 1'b0;
    last_due = 0.0;
  end

  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN) begin
      taps      <= START_TAPS;
      loaded    <= 1'b1;
      went_down <= 1'b0;
    end else if (!blocked) begin
      went_down <= DIRECTION;
      if (!DIRECTION && taps < MAX_TAPS) taps <= taps + 1;
      else if (DIRECTION && taps > 0) taps <= taps - 1;
    end
  end

  assign CFLAG = (taps == MAX_TAPS && !went_down) || (taps == 0 && went_down);

  always @(A) begin
    realtime at;
    at = $realtime + taps * TAP_PS;
    if (at < last_due) at = last_due;
    last_due = at;
    due.push_back(at);
    level.push_back(A);
    -> queued;
  end

  initial forever begin
    if (due.size() == 0) @(queued);
    if (due[0] > $realtime) #(due[0] - $realtime);
    Z = level.pop_front();
    void'(due.pop_front());
  end

endmodule
