// Out-of-context harness of the transmit side on its own pins
//
// The ODDRX2F and DELAYG are placed only beside a pin-constrained PIO and the
// edge clock must come from an ECLKSYNCB, so the harness keeps the real clock
// block on the reference pin and gives every transmit output its pad.
module tx_ooc
  import l1tt_pkg::*;
(
  input  logic                 ref_pin,
  input  logic                 core_clk,
  input  logic                 rst,
  input  logic                 pipe_rst,
  input  logic                 tx_rst,
  input  logic [11:0]          tl_event,
  input  logic [4:0]           tl_phase,
  input  logic [4:0]           phase_next,

  input  logic                 event_live,
  input  logic                 event_bank,
  input  logic [11:0]          event_status,
  input  logic [3:0]           tx_type,
  input  logic [7:0]           board_id,

  input  logic [12:0]          seeds_ready,
  input  logic [12:0][3:0]     seed_count,
  input  logic [12:0][3:0]     trunc,
  output logic [12:0][3:0]     seed_index,
  input  logic [12:0][SEED_W-1:0] seed_data,

  output logic [1:0][7:0]      inc_sent,
  output logic [1:0][7:0]      inc_truncated,
  output logic                 core_locked,
  output logic                 phase_found,

  output wire  [1:0]           tx_clk_pin,
  output wire  [7:0]           tx_data_pin
);

  // reference clock pad
  logic ref_clk;

  (* LOC = "W25", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("INPUT")) ref_buffer (.B(ref_pin), .I(1'b0), .T(1'b1), .O(ref_clk));

  logic clk, bx_clk, tx_eclk, tx_sclk, tx_align;
  logic hram_clk, hram_clk90, hram_locked;

  // Out of context nextpnr promotes no clock to a global network, and the
  // PLL's core clock, routed on fabric, arrived 0.8 to 3.9 ns apart over its
  // flops. A DCCA of the harness's own is not routed either (router1 stops on
  // an assertion, router2 finds no arc from it). So the core clock comes in
  // on a port, as in the other harnesses, which nextpnr takes as a clock of
  // no skew, and the PLL makes the transmit clocks only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic pll_core_clk;
  /* verilator lint_on UNUSEDSIGNAL */

  assign clk = core_clk;

  l1tt_clocks u_clocks (
    .ref_clk, .tx_align, .core_clk(pll_core_clk), .core_locked, .bx_clk, .tx_eclk, .tx_sclk,
    .hram_clk, .hram_clk90, .hram_locked
  );

  // mergers and transmitter as the core connects them
  logic [1:0]        start_toggle;
  logic [1:0][1:0]   start_bank;
  logic [1:0]        start_idle;
  logic [1:0][63:0]  start_header;
  logic [1:0][5:0]   rd_addr;
  logic [1:0][63:0]  rd_data;

  // merger 0 takes engines 0 to 5, merger 1 engines 6 to 12
  for (genvar m = 0; m < 2; m++) begin : g_merger
    localparam int FIRST = 6 * m;
    localparam int GROUP = m == 0 ? 6 : 7;

    l1tt_merger #(.LINK(m), .GROUP(GROUP)) u_merger (
      .clk, .rst, .pipe_rst, .tl_event, .tl_phase, .phase_next,
      .event_live, .event_bank, .event_status,
      .tx_type(tx_type[2*m +: 2]), .board_id,
      .seeds_ready(seeds_ready[FIRST +: GROUP]), .seed_count(seed_count[FIRST +: GROUP]),
      .trunc(trunc[FIRST +: GROUP]), .seed_index(seed_index[FIRST +: GROUP]), .seed_data(seed_data[FIRST +: GROUP]),
      .inc_sent(inc_sent[m]), .inc_truncated(inc_truncated[m]),
      .start_toggle(start_toggle[m]), .start_bank(start_bank[m]),
      .start_idle(start_idle[m]), .start_header(start_header[m]),
      .rd_clk(tx_sclk), .rd_addr(rd_addr[m]), .rd_data(rd_data[m])
    );
  end

  logic [1:0] tx_clk;
  logic [7:0] tx_data;

  l1tt_tx u_tx (
    .clk, .rst, .phase_odd(tl_phase[0]),
    .tx_sclk, .tx_eclk, .tx_rst, .tx_align, .phase_found,
    .start_toggle, .start_bank, .start_idle, .start_header,
    .rd_addr, .rd_data, .tx_clk, .tx_data
  );

  // transmit pads, the sites of the board's pin plan
  (* LOC = "P23", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("OUTPUT")) clock0_buffer (.B(tx_clk_pin[0]), .I(tx_clk[0]), .T(1'b0), .O());
  (* LOC = "P25", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("OUTPUT")) clock1_buffer (.B(tx_clk_pin[1]), .I(tx_clk[1]), .T(1'b0), .O());
  (* LOC = "K25", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("OUTPUT")) data0_buffer (.B(tx_data_pin[0]), .I(tx_data[0]), .T(1'b0), .O());
  (* LOC = "L25", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("OUTPUT")) data1_buffer (.B(tx_data_pin[1]), .I(tx_data[1]), .T(1'b0), .O());
  (* LOC = "R23", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("OUTPUT")) data2_buffer (.B(tx_data_pin[2]), .I(tx_data[2]), .T(1'b0), .O());
  (* LOC = "V23", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("OUTPUT")) data3_buffer (.B(tx_data_pin[3]), .I(tx_data[3]), .T(1'b0), .O());
  (* LOC = "W23", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("OUTPUT")) data4_buffer (.B(tx_data_pin[4]), .I(tx_data[4]), .T(1'b0), .O());
  (* LOC = "T24", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("OUTPUT")) data5_buffer (.B(tx_data_pin[5]), .I(tx_data[5]), .T(1'b0), .O());
  (* LOC = "V26", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("OUTPUT")) data6_buffer (.B(tx_data_pin[6]), .I(tx_data[6]), .T(1'b0), .O());
  (* LOC = "V24", IO_TYPE = "LVDS" *)
  TRELLIS_IO #(.DIR("OUTPUT")) data7_buffer (.B(tx_data_pin[7]), .I(tx_data[7]), .T(1'b0), .O());

endmodule
