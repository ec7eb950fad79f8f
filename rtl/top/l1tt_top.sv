// Top level of the pre-router: pins, clocks, resets and the core
module l1tt_top #(
  parameter int    ENGINES   = 12,
  parameter        TABLE_DIR = "rtl/tables"
) (
  input  logic        ref_clk,
  input  logic [5:0]  rx_clk,
  input  logic [17:0] rx_data,
  output logic [1:0]  tx_clk,
  output logic [7:0]  tx_data,

  output logic        hram_ck,
  output logic        hram_ck_n,
  output logic        hram_cs_n,
  output logic        hram_reset_n,
  inout  wire         hram_rwds,
  inout  wire  [7:0]  hram_dq,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output wire         irq_n,
  input  logic        reset_n,
  output logic [7:0]  status_led
);

  // clocks
  logic core_clk, core_locked, bx_clk;
  logic tx_eclk, tx_sclk, tx_align;
  logic hram_clk, hram_locked;
  /* verilator lint_off UNUSEDSIGNAL */
  logic hram_clk90;   // for CK once the controller is built
  /* verilator lint_on UNUSEDSIGNAL */

  l1tt_clocks u_clocks (
    .ref_clk, .tx_align,
    .core_clk, .core_locked, .bx_clk,
    .tx_eclk, .tx_sclk,
    .hram_clk, .hram_clk90, .hram_locked
  );

  // resets
  logic       core_rst, tx_rst, hram_rst;
  logic [5:0] rx_rst;
  logic [5:0] rx_reset_req;
  logic       tx_reset_req;

  l1tt_resets u_resets (
    .reset_n, .core_locked, .hram_locked,
    .core_clk, .rx_clk, .tx_clk(tx_sclk), .hram_clk,
    .rx_request(rx_reset_req), .tx_request(tx_reset_req),
    .core_rst, .rx_rst, .tx_rst, .hram_rst
  );

  // core
  logic spi_miso_out, spi_miso_oe, irq;

  l1tt_core #(
    .ENGINES(ENGINES), .TABLE_DIR(TABLE_DIR)
  ) u_core (
    .clk(core_clk), .rst(core_rst), .core_locked, .bx_clk,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso(spi_miso_out), .spi_miso_oe,
    .rx_clk, .rx_rst, .rx_data, .rx_reset_req,
    .tx_sclk, .tx_eclk, .tx_rst, .tx_reset_req, .tx_align,
    .tx_clk, .tx_data,
    .irq, .status_led
  );

  assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;
  assign irq_n    = irq ? 1'b0 : 1'bz;

  // HyperRAM pins
  logic dq_oe, rwds_oe;

  l1tt_hram_idle u_hram (
    .clk(hram_clk), .rst(hram_rst),
    .ck(hram_ck), .ck_n(hram_ck_n), .cs_n(hram_cs_n), .reset_n(hram_reset_n),
    .dq_oe, .rwds_oe
  );

  assign hram_dq   = dq_oe ? 8'h00 : 8'hzz;
  assign hram_rwds = rwds_oe ? 1'b0 : 1'bz;

endmodule
