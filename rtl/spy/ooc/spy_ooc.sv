// Out-of-context harness of the spy on the HyperRAM pins of bank 0
//
// DELAYF and ODDRX1F are placed only beside a pin-constrained PIO, so the
// HyperRAM pins get their buffers and sites here. The core side takes its
// taps and the register port as plain ports.
module spy_ooc
  import spy_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              hram_clk,
  input  logic              hram_clk90,
  input  logic              hram_rst,

  input  logic [11:0]       tl_event,
  input  logic [4:0]        tl_phase,
  input  logic [4:0]        phase_next,
  input  logic              timeline_arm,
  input  logic              jump_hold,
  input  logic              pipe_rst,
  input  logic              active_bank,
  input  logic [5:0]        rel_start,
  input  logic [5:0][1:0]   rel_status,
  input  logic [5:0]        rel_valid,
  input  logic [5:0][35:0]  rel_stub,
  input  logic [5:0][3:0]   rel_slot,
  input  logic [5:0]        next_start,
  input  logic [5:0][1:0]   next_status,
  input  logic [1:0]        frame_write,
  input  logic [1:0][5:0]   frame_addr,
  input  logic [1:0][63:0]  frame_data,
  input  logic [1:0]        start_idle,

  input  logic              ext_req,
  input  logic              ext_we,
  input  logic [19:0]       ext_addr,
  input  logic [31:0]       ext_wdata,
  output logic              ext_ack,
  output logic [7:0]        ext_status,
  output logic [31:0]       ext_rdata,
  output logic              hram_not_ready,
  output logic [11:0]       increments,

  output wire               hram_ck,
  output wire               hram_ck_n,
  output wire               hram_cs_n,
  output wire               hram_reset_n,
  inout  wire               hram_rwds,
  inout  wire  [7:0]        hram_dq
);

  logic [8:0]         buffer_addr;
  logic [5:0][35:0]   buffer_data;
  spy_down_t          down;
  spy_up_t            up;

  // address decode, registered with the request in the core
  logic ext_mapped;
  assign ext_mapped = ext_addr[19:6] == '0 && ext_addr[1:0] == 2'b00 && ext_addr[5:2] <= 4'd8;

  spy_core u_core (
    .clk(core_clk), .rst(core_rst),
    .tl_event, .tl_phase, .phase_next, .timeline_arm, .jump_hold, .pipe_rst, .active_bank,
    .rel_start, .rel_status, .rel_valid, .rel_stub, .rel_slot, .next_start, .next_status,
    .frame_write, .frame_addr, .frame_data, .start_idle,
    .ext_req, .ext_we, .ext_mapped,
    .ext_start(ext_req && ext_we && ext_mapped && ext_addr[5:2] == 4'd0 && ext_wdata[0]), .ext_index(ext_addr[5:2]), .ext_wdata, .ext_ack, .ext_status, .ext_rdata,
    .hram_not_ready,
    .inc_accepted(increments[0]), .inc_skipped(increments[1]), .inc_excluded(increments[11]), .inc_abandoned(increments[4:2]),
    .inc_written(increments[5]), .inc_lost(increments[10:6]),
    .hram_clk, .buffer_addr, .buffer_data, .down, .up
  );

  logic       ck, ck_n, cs_n, reset_n;
  logic [7:0] dq_out, dq_in;
  logic       dq_oe, rwds_oe, rwds_in;

  spy_hram u_hram (
    .clk(hram_clk), .clk90(hram_clk90), .rst(hram_rst),
    .buffer_addr, .buffer_data, .down, .up,
    .pin_ck(ck), .pin_ck_n(ck_n), .pin_cs_n(cs_n), .pin_reset_n(reset_n),
    .pin_dq_out(dq_out), .pin_dq_oe(dq_oe), .pin_dq_in(dq_in),
    .pin_rwds_oe(rwds_oe), .pin_rwds_in(rwds_in)
  );

  // pins of bank 0, as in the project's LPF
  (* LOC = "A10", IO_TYPE = "LVCMOS18" *)
  TRELLIS_IO #(.DIR("OUTPUT")) ck_buffer (.B(hram_ck), .I(ck), .T(1'b0), .O());
  (* LOC = "A11", IO_TYPE = "LVCMOS18" *)
  TRELLIS_IO #(.DIR("OUTPUT")) ck_n_buffer (.B(hram_ck_n), .I(ck_n), .T(1'b0), .O());
  (* LOC = "A9", IO_TYPE = "LVCMOS18" *)
  TRELLIS_IO #(.DIR("OUTPUT")) cs_n_buffer (.B(hram_cs_n), .I(cs_n), .T(1'b0), .O());
  (* LOC = "A8", IO_TYPE = "LVCMOS18" *)
  TRELLIS_IO #(.DIR("OUTPUT")) reset_n_buffer (.B(hram_reset_n), .I(reset_n), .T(1'b0), .O());
  (* LOC = "A12", IO_TYPE = "LVCMOS18" *)
  TRELLIS_IO #(.DIR("BIDIR")) rwds_buffer (.B(hram_rwds), .I(1'b0), .T(!rwds_oe), .O(rwds_in));

  localparam string DQ_SITES [8] = '{"E8", "D8", "D9", "C9", "E10", "D10", "C10", "B10"};

  for (genvar b = 0; b < 8; b++) begin : g_dq
    (* LOC = DQ_SITES[b], IO_TYPE = "LVCMOS18" *)
    TRELLIS_IO #(.DIR("BIDIR")) buffer (.B(hram_dq[b]), .I(dq_out[b]), .T(!dq_oe), .O(dq_in[b]));
  end

endmodule
