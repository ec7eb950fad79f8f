// Top level of the pre-router: pins, clocks, resets and the core
module l1tt_top #(
  parameter int    ENGINES   = 13,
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
  logic hram_clk, hram_clk90, hram_locked;

  l1tt_clocks u_clocks (
    .ref_clk, .tx_align,
    .core_clk, .core_locked, .bx_clk,
    .tx_eclk, .tx_sclk,
    .hram_clk, .hram_clk90, .hram_locked
  );

  // resets
  logic       core_rst, tx_rst, hram_rst;
  logic [11:0] core_rst_unit;
  logic [1:0]  core_rst_ahead;
  logic [5:0] rx_rst;
  logic [5:0] rx_reset_req;
  logic       tx_reset_req;
  logic       hram_reset_req;

  l1tt_resets u_resets (
    .reset_n, .core_locked, .hram_locked,
    .core_clk, .rx_clk, .tx_clk(tx_sclk), .hram_clk,
    .rx_request(rx_reset_req), .tx_request(tx_reset_req), .hram_request(hram_reset_req),
    .core_rst, .core_rst_unit, .core_rst_ahead, .rx_rst, .tx_rst, .hram_rst
  );

  // core
  logic spi_miso_out, spi_miso_oe, irq;
  logic [8:0]          spy_buffer_addr;
  logic [5:0][35:0]    spy_buffer_data;
  spy_pkg::spy_down_t  spy_down;
  spy_pkg::spy_up_t    spy_up;

  l1tt_core #(
    .ENGINES(ENGINES), .TABLE_DIR(TABLE_DIR)
  ) u_core (
    .clk(core_clk), .rst(core_rst), .rst_unit(core_rst_unit), .rst_ahead(core_rst_ahead), .core_locked, .hram_locked, .bx_clk,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso(spi_miso_out), .spi_miso_oe,
    .rx_clk, .rx_rst, .rx_data, .rx_reset_req,
    .tx_sclk, .tx_eclk, .tx_rst, .tx_reset_req, .tx_align,
    .tx_clk, .tx_data,
    .irq, .status_led,
    .hram_clk, .hram_reset_req, .spy_buffer_addr, .spy_buffer_data, .spy_down, .spy_up
  );

  assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;
  assign irq_n    = irq ? 1'b0 : 1'bz;

  // HyperRAM controller and pins
  logic [7:0] dq_out;
  logic       dq_oe, rwds_oe;

  spy_hram u_hram (
    .clk(hram_clk), .clk90(hram_clk90), .rst(hram_rst),
    .buffer_addr(spy_buffer_addr), .buffer_data(spy_buffer_data),
    .down(spy_down), .up(spy_up),
    .pin_ck(hram_ck), .pin_ck_n(hram_ck_n), .pin_cs_n(hram_cs_n), .pin_reset_n(hram_reset_n),
    .pin_dq_out(dq_out), .pin_dq_oe(dq_oe), .pin_dq_in(hram_dq),
    .pin_rwds_oe(rwds_oe), .pin_rwds_in(hram_rwds)
  );

  assign hram_dq   = dq_oe ? dq_out : 8'hzz;
  assign hram_rwds = rwds_oe ? 1'b0 : 1'bz;

endmodule
