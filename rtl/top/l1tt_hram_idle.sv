// Idle drive of the HyperRAM pins until the controller is built
module l1tt_hram_idle (
  input  logic clk,
  input  logic rst,
  output logic ck,
  output logic ck_n,
  output logic cs_n,
  output logic reset_n,
  output logic dq_oe,
  output logic rwds_oe
);

  // the controller's idle state, with the part held in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      ck      <= 1'b0;
      ck_n    <= 1'b1;
      cs_n    <= 1'b1;
      reset_n <= 1'b0;
      dq_oe   <= 1'b0;
      rwds_oe <= 1'b0;
    end else begin
      ck      <= 1'b0;
      ck_n    <= 1'b1;
      cs_n    <= 1'b1;
      reset_n <= 1'b0;
      dq_oe   <= 1'b0;
      rwds_oe <= 1'b0;
    end
  end

endmodule
