// One DSP row out of context: the row's broadcast stage and its four engine slices
module engine_row_ooc
  import l1tt_pkg::*;
#(
  parameter int FIRST     = 4,
  parameter     TABLE_DIR = "rtl/tables"
) (
  input  logic clk,
  input  logic rst,

  input  logic [BUSES-1:0]               in_valid,
  input  logic [BUSES-1:0][COPY_W-1:0]   in_copy,
  input  logic [BUSES-1:0][7:0]          in_port,
  input  logic                           win_start,
  input  logic                           win_bank,
  input  logic                           win_live,

  input  logic                           tw_valid,
  input  logic [3:0]                     tw_sel,
  input  logic [1:0]                     tw_table,
  input  logic [9:0]                     tw_index,
  input  logic [31:0]                    tw_data,
  input  logic                           tw_bank,

  output logic [3:0]                     seeds_ready,
  output logic [3:0][3:0]                seed_count,
  output logic [3:0][3:0]                trunc,
  input  logic [3:0][3:0]                seed_index,
  output logic [3:0][SEED_W-1:0]         seed_data,
  output logic [3:0][8:0][7:0]           inc
);

  logic [BUSES-1:0]             row_valid;
  logic [BUSES-1:0][COPY_W-1:0] row_copy;
  logic [BUSES-1:0][7:0]        row_port;

  l1tt_bcast_row #(.ENGINES(4)) u_row (
    .clk, .rst,
    .in_valid, .in_copy, .in_port,
    .out_valid(row_valid), .out_copy(row_copy), .out_port(row_port)
  );

  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic [BUSES-1:0][1:0] port;

    // the slice's reset copies, registers of the reset as l1tt_core makes them
    logic [SLICE_RESETS-1:0] slice_rst;

    for (genvar k = 0; k < SLICE_RESETS; k++) begin : g_slice_reset
      logic copy;

      always_ff @(posedge clk) copy <= rst;

      assign slice_rst[k] = copy;
    end

    for (genvar t = 0; t < BUSES; t++) begin : g_link
      assign port[t] = row_port[t][2*e +: 2];
    end

    engine_slice #(.ENGINE(FIRST + e), .TABLE_DIR(TABLE_DIR)) u_engine (
      .clk, .rst(slice_rst),
      .bc_valid(row_valid), .bc_copy(row_copy), .bc_port(port),
      .win_start, .win_bank, .win_live,
      .tw_valid, .tw_sel(tw_sel[e]), .tw_table, .tw_index, .tw_data, .tw_bank,
      .seeds_ready(seeds_ready[e]), .seed_count(seed_count[e]), .trunc(trunc[e]),
      .seed_index(seed_index[e]), .seed_data(seed_data[e]),
      .inc_inner_accepted(inc[e][0]), .inc_inner_truncated(inc[e][1]),
      .inc_outer_accepted(inc[e][2]), .inc_outer_truncated(inc[e][3]),
      .inc_pairs(inc[e][4]), .inc_pairs_truncated(inc[e][5]),
      .inc_outer_untested(inc[e][6]),
      .inc_seeds(inc[e][7]), .inc_seeds_truncated(inc[e][8])
    );
  end

endmodule
