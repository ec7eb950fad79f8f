// Behavioural ODDRX2F for simulation
`timescale 1ps/1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire D3,
  input  wire D2,
  input  wire D1,
  input  wire D0,
  output reg  Q
);

  // The word is taken on the SCLK rising edge and sent from the next ECLK
  // falling edge, D0 first, one bit per ECLK edge. Taking the word over on
  // the falling edge avoids a race with SCLK, which rises together with ECLK.
  reg [3:0] hold;
  reg [3:0] shift;
  reg loaded;
  reg taken;

  initial begin
    Q = 1'b0;
    hold = 4'd0;
    shift = 4'd0;
    loaded = 1'b0;
    taken = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      hold <= 4'd0;
      loaded <= 1'b0;
    end else begin
      hold <= {D3, D2, D1, D0};
      loaded <= ~loaded;
    end
  end

  always @(ECLK or posedge RST) begin
    if (RST) begin
      taken <= 1'b0;
      shift <= 4'd0;
      Q <= 1'b0;
    end else if (ECLK == 1'b0 && loaded != taken) begin
      taken <= loaded;
      Q <= hold[0];
      shift <= {1'b0, hold[3:1]};
    end else begin
      Q <= shift[0];
      shift <= {1'b0, shift[3:1]};
    end
  end

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
