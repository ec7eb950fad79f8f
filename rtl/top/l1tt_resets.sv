// Per-domain reset synchronizers
//
// The reset pin and the loss of PLL lock assert every domain at once, without
// a clock. Each domain then releases on its own clock through its own
// synchronizer, and the register bus requests (16-cycle levels from the core)
// reset one domain alone. The core-domain resets of the pipeline, the link core
// sides and the transmit status are made in the core from the same requests.
module l1tt_resets (
  input  logic       reset_n,
  input  logic       core_locked,
  input  logic       hram_locked,

  input  logic       core_clk,
  input  logic [5:0] rx_clk,
  input  logic       tx_clk,
  input  logic       hram_clk,

  input  logic [5:0] rx_request,
  input  logic       tx_request,
  input  logic       hram_request,

  output logic       core_rst,
  output logic [11:0] core_rst_unit,
  output logic [1:0] core_rst_ahead,
  output logic [5:0] rx_rst,
  output logic       tx_rst,
  output logic       hram_rst
);

  logic board_rst;
  assign board_rst = !reset_n || !core_locked;

  // Core: asserted by the pin or by the core PLL out of lock, released three
  // core cycles after both are clear. The host, timeline and counters see
  // only this reset, so a register-bus request never resets the core itself.
  // The last stage has a copy for each of the mergers and the spy, three for
  // the host and one for each link's host registers, released in the same
  // cycle, since one flop spanned the die to all of them.
  // The core also takes the release one and two cycles early, for the reset
  // registers that it builds in front of the pipeline and link resets.
  l1tt_reset_sync #(.COPIES(13)) u_core (
    .clk(core_clk), .async_rst(board_rst), .request(1'b0), .rst({core_rst_unit, core_rst}),
    .ahead(core_rst_ahead)
  );

  // only the core's synchronizer has a use for the early release
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][1:0] rx_ahead;
  logic [1:0]      tx_ahead, hram_ahead;
  /* verilator lint_on UNUSEDSIGNAL */

  // Receive n: asserted by the pin, the core PLL or the link's register-bus
  // request, released on the link's own forwarded clock. With that clock
  // stopped the domain stays in reset, which only holds its capture logic.
  for (genvar n = 0; n < 6; n++) begin : g_rx
    l1tt_reset_sync u_rx (
      .clk(rx_clk[n]), .async_rst(board_rst), .request(rx_request[n]), .rst(rx_rst[n]), .ahead(rx_ahead[n])
    );
  end

  // Transmit: asserted by the pin, the core PLL or the tx request, released
  // on the 120 MHz divided clock. The transmitter drives its pins low while
  // in reset and restarts at a frame boundary after its divider phase check.
  // The request is copied by a core flop that the floorplan puts next to the
  // synchronizer, since the host's flop is far from the transmit pins.
  logic tx_request_core;

  always_ff @(posedge core_clk) tx_request_core <= tx_request;

  l1tt_reset_sync u_tx (
    .clk(tx_clk), .async_rst(board_rst), .request(tx_request_core), .rst(tx_rst), .ahead(tx_ahead)
  );

  // HyperRAM: asserted by the pin, by either PLL out of lock (its PLL runs
  // from the core clock) or by the CONTROL request, released on the 100 MHz
  // clock. The controller then keeps the memory in reset and counts as not
  // ready until the memory is configured.
  l1tt_reset_sync u_hram (
    .clk(hram_clk), .async_rst(board_rst || !hram_locked), .request(hram_request), .rst(hram_rst),
    .ahead(hram_ahead)
  );

endmodule
