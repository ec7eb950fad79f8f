// Reset synchronizer with asynchronous assertion and synchronous release
// The declaration values are the FPGA power-up values of these flip-flops.
/* verilator lint_off PROCASSINIT */
module l1tt_reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_rst,   // active high, any source
  input  logic              request,     // level from another clock domain
  output logic [COPIES-1:0] rst,
  output logic [1:0]        ahead        // the release of rst one and two cycles early
);

  // power-up values hold every domain in reset until its clock runs
  (* async_reg = "true" *) logic [STAGES-1:0] chain        = '1;
  (* async_reg = "true" *) logic [1:0]        request_sync = '1;

  always_ff @(posedge clk or posedge async_rst) begin
    if (async_rst) begin
      chain        <= '1;
      request_sync <= '1;
    end else begin
      chain        <= {chain[STAGES-2:0], 1'b0};
      request_sync <= {request_sync[0], request};
    end
  end

  assign ahead = {chain[STAGES-2], chain[STAGES-1]};

  // The copies of the last stage are flops of their own, since synthesis
  // folds equal bits of one register into a single flop.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    logic copy = 1'b1;

    always_ff @(posedge clk or posedge async_rst) begin
      if (async_rst) copy <= 1'b1;
      else           copy <= chain[STAGES-1] | request_sync[1];
    end

    assign rst[k] = copy;
  end

endmodule
/* verilator lint_on PROCASSINIT */
