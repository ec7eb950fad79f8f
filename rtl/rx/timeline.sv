// Local timeline: event number and phase of the core, set from the first locked link
//
// The timeline runs free from reset. After arm, the first good frame of a
// locked link loads it so that the frame's event E reads phase 0 at the
// units in cycle T - 28 + 2*(read_offset - arrival_offset[n]), T being the
// frame_good cycle.
// Even positions fall on core cycles that start at a reference edge: bx_mark
// comes in the cycle before each one, and the timeline holds one cycle where
// the parity is wrong, which happens once after reset. A load is rounded one
// cycle later where needed to keep that parity, which the transmit divider
// check relies on and which keeps the output time the same after every reset.
//
// The word sent out runs TIMELINE_LEAD cycles ahead of what the units read.
// Every unit takes it through a regional register and one of its own, so no
// unit decodes its schedule from a net that crosses the die. The two cycles
// are a plain delay: the load lands at the units two cycles after it is made
// here, and the even spacing keeps the parity rule as it is.
module timeline
  import l1tt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  bx_mark,
  input  logic                  arm,
  input  logic [6:0]            read_offset,
  input  logic [LINKS*5-1:0]    arrival_offset,
  input  logic [LINKS-1:0]      locked,
  input  logic [LINKS-1:0]      frame_good,
  input  logic [LINKS*12-1:0]   frame_event,
  output timeline_t             tl_lead
);

  // The links' frame flags and events are registered here, before the pick
  // of the first link, since they come from across the die. The pick and the
  // load then act a cycle later than the flags, where the load register used
  // to be, so every position is the same as with the pick ahead of it. A
  // frame in the cycle of the command takes no part, as before.
  logic [16:0]            position;
  logic [LINKS-1:0]       good_q;
  logic [LINKS-1:0][4:0]  offset_q;
  logic [6:0]             read_q;
  logic [LINKS-1:0][16:0] base, base_early;

  // position of phase 0 of the event after a link's frame, less its event,
  // and one cycle earlier for a load that must round to the parity
  always_ff @(posedge clk) begin
    offset_q <= arrival_offset;
    read_q   <= read_offset;
    for (int n = 0; n < LINKS; n++) begin
      base[n]       <= 17'd32 + {11'd0, offset_q[n], 1'b0} - {9'd0, read_q, 1'b0};
      base_early[n] <= 17'd31 + {11'd0, offset_q[n], 1'b0} - {9'd0, read_q, 1'b0};
    end
  end

  // Each link's load position is formed as its flags are registered, so the
  // pick is only a select. The parity it rounds to is that of the next
  // cycle's position without a load: there is no load in the cycle after
  // one, since the load disarms.
  logic                   round_early;
  logic [LINKS-1:0][16:0] candidate;

  assign round_early = position[0] || bx_mark;

  always_ff @(posedge clk) begin
    good_q <= rst || arm ? '0 : frame_good & locked;
    for (int n = 0; n < LINKS; n++)
      candidate[n] <= {frame_event[12*n +: 12], 5'd0} + (round_early ? base_early[n] : base[n]);
  end

  // first candidate link
  logic        hit;
  logic [16:0] hit_position;

  always_comb begin
    hit          = 1'b0;
    hit_position = '0;
    for (int n = LINKS - 1; n >= 0; n--) begin
      if (good_q[n]) begin
        hit          = 1'b1;
        hit_position = candidate[n];
      end
    end
  end

  logic armed, is_set;
  logic load;

  assign load = armed && hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed  <= 1'b0;
      is_set <= 1'b0;
    end else begin
      if (arm) begin
        armed  <= 1'b1;
        is_set <= 1'b0;
      end else if (load) begin
        armed  <= 1'b0;
      end
      if (load && !arm) is_set <= 1'b1;
    end
  end

  // position {event, phase}, modulo 2^17
  logic [16:0] position_next;

  always_comb begin
    if (rst)       position_next = '0;
    else if (load) position_next = hit_position;
    else if (bx_mark && !position[0]) position_next = position;
    else           position_next = position + 1'b1;
  end

  always_ff @(posedge clk) position <= position_next;

`ifdef L1TT_SIM
  // the picked candidate against the load rule on the picked link
  logic [LINKS-1:0][11:0] event_q;
  logic [16:0]            rule_position;

  always_ff @(posedge clk) event_q <= frame_event;

  always_comb begin
    rule_position = '0;
    for (int n = LINKS - 1; n >= 0; n--)
      if (good_q[n]) rule_position = {event_q[n], 5'd0} + base[n] - {16'd0, ~position[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst && load && hit_position != rule_position)
      $error("timeline: load position %0d apart from the rule's %0d", hit_position, rule_position);
  end
`endif

  assign tl_lead = {armed, is_set, position};

endmodule
