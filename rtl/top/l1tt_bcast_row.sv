// Register stage of one engine row
module l1tt_bcast_row
  import l1tt_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic [BUSES-1:0]               in_valid,
  input  logic [BUSES-1:0][COPY_W-1:0]   in_copy,
  input  logic [BUSES-1:0][7:0]          in_port,
  output logic [BUSES-1:0]               out_valid,
  output logic [BUSES-1:0][COPY_W-1:0]   out_copy,
  output logic [BUSES-1:0][7:0]          out_port
);

  localparam logic [7:0] USED = 8'((1 << (2 * ENGINES)) - 1);

  // Every row holds the same values, so the keep stops synthesis from merging
  // the rows back into one register with the whole fanout.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) out_valid <= '0;
    else     out_valid <= in_valid;
    out_copy <= in_copy;
    out_port <= in_port & {BUSES{USED}};
  end

endmodule
