// Divider phase check of the transmit clock
//
// We count the high samples of the core's 40 MHz phase square in three
// consecutive 120 MHz cycles. One high means a transmit edge falls 4.17 ns
// after every even-phase core edge, two mean the divider is one 240 MHz
// period off, and we ask the core for an ALIGNWD pulse and look again. The
// check keeps running, so a phase lost later stops both links until it is
// found again.
/* verilator lint_off PROCASSINIT */
module l1tt_tx_phase (
  input  logic sclk,
  input  logic rst,
  input  logic phase_square,   // core clock, launched on the falling edge
  output logic slip_toggle = 1'b0,   // power-up value, never reset
  output logic phase_found
);

  // Timed crossing, not a synchronizer: every sample is 2.08 ns from a
  // phase-square edge.
  logic       phase_sample;
  logic [2:0] phase_history;

  always_ff @(posedge sclk) begin
    phase_sample  <= phase_square;
    phase_history <= {phase_history[1:0], phase_sample};
  end

  logic [1:0] high_count;
  assign high_count = 2'(phase_history[0]) + 2'(phase_history[1]) + 2'(phase_history[2]);

  typedef enum logic [1:0] { SETTLE, CHECK, FOUND } state_t;
  state_t     state;
  logic [4:0] wait_count;

  // The wait after a slip covers the core's synchronizer and the pulse. The
  // slip toggle keeps its value through a reset, since clearing it would
  // itself ask for a slip.
  always_ff @(posedge sclk) begin
    if (rst) begin
      state      <= SETTLE;
      wait_count <= '1;
    end else begin
      case (state)
        SETTLE: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) state <= CHECK;
        end
        CHECK: begin
          if (high_count == 2'd1) begin
            state <= FOUND;
          end else begin
            if (high_count == 2'd2) slip_toggle <= !slip_toggle;
            wait_count <= '1;
            state      <= SETTLE;
          end
        end
        default: begin
          if (high_count != 2'd1) begin
            wait_count <= '1;
            state      <= SETTLE;
          end
        end
      endcase
    end
  end

  assign phase_found = state == FOUND;

endmodule
/* verilator lint_on PROCASSINIT */
