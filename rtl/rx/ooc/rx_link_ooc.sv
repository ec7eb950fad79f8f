// Out-of-context harness of rx_link on the pins of link 0
//
// nextpnr places DELAYF and IDDRX1F only next to a pin-constrained PIO, so the
// three data pairs get explicit input buffers on their pins here. The forwarded
// clock stays a port like the core clock: out of context nextpnr routes a clock
// from a pin buffer on fabric wires, which gave up to 1.2 ns of skew and hold
// failures, and a hand-placed DCCA crashed the router.
module rx_link_ooc
  import l1tt_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [2:0]  rx_pair_pin,

  input  logic        clk,
  input  logic        rst,
  input  timeline_t   tl_next,
  input  logic [7:0]  source_id,

  output logic        frame_good,
  output logic [11:0] frame_event,
  output logic        rel_start,
  output logic [1:0]  rel_status,
  output logic        rel_valid,
  output logic [35:0] rel_stub,
  output logic [3:0]  rel_slot,
  output logic        next_start,
  output logic [1:0]  next_status,
  output logic        locked,
  output logic [31:0] status_reg,
  output logic [1:0][31:0] train_reg,
  input  logic [31:0] train_ctrl,
  output logic [6:0]  increments
);

  logic [2:0] rx_pair;

  (* LOC = "J6", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("INPUT")) pair0_buffer (.B(rx_pair_pin[0]), .I(1'b0), .T(1'b1), .O(rx_pair[0]));
  (* LOC = "F5", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("INPUT")) pair1_buffer (.B(rx_pair_pin[1]), .I(1'b0), .T(1'b1), .O(rx_pair[1]));
  (* LOC = "F2", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("INPUT")) pair2_buffer (.B(rx_pair_pin[2]), .I(1'b0), .T(1'b1), .O(rx_pair[2]));

  rx_link link (
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_pair(rx_pair),
    .clk(clk), .rst(rst), .tl_next(tl_next), .source_id(source_id),
    .frame_good(frame_good), .frame_event(frame_event),
    .rel_start(rel_start), .rel_status(rel_status), .rel_valid(rel_valid), .rel_stub(rel_stub),
    .rel_slot(rel_slot), .next_start(next_start), .next_status(next_status), .locked(locked), .status_reg(status_reg),
    .train_reg(train_reg), .train_ctrl(train_ctrl),
    .inc_frames(increments[0]), .inc_crc_err(increments[1]), .inc_lock_loss(increments[2]),
    .inc_align_err(increments[3]), .inc_test_err(increments[4]), .inc_stub(increments[5]),
    .inc_event_data(increments[6])
  );

endmodule
