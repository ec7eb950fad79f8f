// Broadcast of the six tagger outputs to the engine slices
//
// Taggers 2q and 2q+1 send in steps of opposite parity and share bus q, which
// the first register stage forms. The second stage is built once per pair of
// neighbouring engines, so each copy of it drives only the ports of two
// engines. A copy per row of four spanned the whole row, 7.7 ns to engine 11.
module l1tt_bcast
  import l1tt_pkg::*;
#(
  parameter int ENGINES = 12
) (
  input  logic clk,
  input  logic rst,

  input  logic [LINKS-1:0]                     in_valid,
  input  logic [LINKS-1:0][COPY_W-1:0]         in_copy,
  input  logic [LINKS-1:0][PORT_MASK_W-1:0]    in_mask,

  output logic [ENGINES-1:0][BUSES-1:0]              bc_valid,
  output logic [ENGINES-1:0][BUSES-1:0][COPY_W-1:0]  bc_copy,
  output logic [ENGINES-1:0][BUSES-1:0][1:0]         bc_port
);

  localparam int SHARE = 2;
  localparam int ROWS  = (ENGINES + SHARE - 1) / SHARE;

  // shared stage, one bus per tagger pair
  logic [BUSES-1:0]                  valid_1;
  logic [BUSES-1:0][COPY_W-1:0]      copy_1;
  logic [BUSES-1:0][2*ENGINES-1:0]   mask_1;

  // The copy is cleared in a reset as well, because the ports rewrite word 0
  // of their queue RAMs with it then.
  for (genvar q = 0; q < BUSES; q++) begin : g_bus
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_1[q] <= 1'b0;
        copy_1[q]  <= '0;
      end else begin
        valid_1[q] <= in_valid[2*q] || in_valid[2*q+1];
        copy_1[q]  <= in_valid[2*q] ? in_copy[2*q] : in_copy[2*q+1];
      end
      mask_1[q] <= in_valid[2*q] ? in_mask[2*q][2*ENGINES-1:0] : in_mask[2*q+1][2*ENGINES-1:0];
    end

`ifdef L1TT_SIM
    always_ff @(posedge clk) begin
      if (!rst && in_valid[2*q] && in_valid[2*q+1])
        $error("broadcast: taggers %0d and %0d send in one cycle", 2*q, 2*q+1);
    end
`endif
  end

  logic [ROWS-1:0][BUSES-1:0]                   row_valid;
  logic [ROWS-1:0][BUSES-1:0][COPY_W-1:0]       row_copy;
  logic [ROWS-1:0][BUSES-1:0][7:0]              row_port;

  // one stage per engine pair
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    localparam int FIRST = SHARE * row;
    localparam int COUNT = (ENGINES - FIRST) < SHARE ? (ENGINES - FIRST) : SHARE;

    logic [BUSES-1:0][7:0] port;

    for (genvar q = 0; q < BUSES; q++) begin : g_port
      assign port[q] = 8'(mask_1[q][2*FIRST +: 2*COUNT]);
    end

    l1tt_bcast_row #(.ENGINES(COUNT)) u_row (
      .clk, .rst,
      .in_valid(valid_1),
      .in_copy(copy_1),
      .in_port(port),
      .out_valid(row_valid[row]),
      .out_copy(row_copy[row]),
      .out_port(row_port[row])
    );
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign bc_valid[e] = row_valid[e / SHARE];
    assign bc_copy[e]  = row_copy[e / SHARE];
    for (genvar q = 0; q < BUSES; q++) begin : g_bus
      assign bc_port[e][q] = row_port[e / SHARE][q][2 * (e % SHARE) +: 2];
    end
  end

endmodule
