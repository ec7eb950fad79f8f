// Four-state check of engine_slice: no unknown output from the first cycle after reset
module tb_xcheck;
  import l1tt_pkg::*;

  parameter TABLE_DIR = "rtl/tables";

  logic                    clk = 1'b0;
  logic                    rst = 1'b1;
  logic [BUSES-1:0]        bc_valid = '0;
  logic [BUSES*COPY_W-1:0] bc_copy = '0;
  logic [BUSES*2-1:0]      bc_port = '0;
  logic                    win_start = 1'b0;
  logic                    win_bank = 1'b0;
  logic                    win_live = 1'b1;
  logic                    tw_valid = 1'b0;
  logic                    tw_sel = 1'b0;
  logic [1:0]              tw_table = '0;
  logic [9:0]              tw_index = '0;
  logic [31:0]             tw_data = '0;
  logic                    tw_bank = 1'b0;
  logic                    seeds_ready;
  logic [3:0]              seed_count;
  logic [3:0]              trunc;
  logic [3:0]              seed_index = '0;
  logic [SEED_W-1:0]       seed_data;
  logic [71:0]             inc;

  engine_slice #(.ENGINE(3), .TABLE_DIR(TABLE_DIR)) dut (
    .clk, .rst({SLICE_RESETS{rst}}), .bc_valid, .bc_copy, .bc_port, .win_start, .win_bank, .win_live,
    .tw_valid, .tw_sel, .tw_table, .tw_index, .tw_data, .tw_bank,
    .seeds_ready, .seed_count, .trunc, .seed_index, .seed_data,
    .inc_inner_accepted(inc[7:0]), .inc_inner_truncated(inc[15:8]),
    .inc_outer_accepted(inc[23:16]), .inc_outer_truncated(inc[31:24]),
    .inc_pairs(inc[39:32]), .inc_pairs_truncated(inc[47:40]), .inc_outer_untested(inc[55:48]),
    .inc_seeds(inc[63:56]), .inc_seeds_truncated(inc[71:64])
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int unknown = 0;
  int ready = 0;

  // outputs are sampled in the middle of the cycle
  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (!rst && ($isunknown(seeds_ready) || $isunknown(seed_count) || $isunknown(trunc)
                 || $isunknown(seed_data) || $isunknown(inc))) begin
      unknown = unknown + 1;
      if (unknown < 5) $display("FAIL cycle %0d: unknown output", cycle);
    end
    if (seeds_ready) ready = ready + 1;
  end

  // six inner copies from link 0 and six outer copies from link 1 per event
  // that pass the default cuts, taking turns on bus 0
  int seeds_seen = 0;

  always @(negedge clk) if (seeds_ready) seeds_seen = seeds_seen + int'(seed_count);

  // +noreset skips the reset, to see the check fail
  initial begin
    if ($test$plusargs("noreset")) rst = 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int event_number = 0; event_number < 8; event_number++) begin
      for (int phase = 0; phase < 32; phase++) begin
        win_start <= phase == 0;
        win_bank  <= event_number[0];
        bc_valid  <= phase < 12 ? 3'b001 : '0;
        if (phase[0]) begin
          bc_port <= {4'b0, 2'b10};
          bc_copy <= {{2{42'd0}}, 3'd2, 3'd1, 4'(phase / 2 + 1), 12'd1000, 7'd25, 9'd40, 4'd1};
        end else begin
          bc_port <= {4'b0, 2'b01};
          bc_copy <= {{2{42'd0}}, 3'd2, 3'd0, 4'(phase / 2 + 1), 12'd1000, 7'd5, 9'd3, 4'd1};
        end
        seed_index <= 4'(phase % 11);
        @(posedge clk);
      end
    end
    win_start <= 1'b0;
    bc_valid  <= '0;
    repeat (100) @(posedge clk);
    if (ready < 8) $display("FAIL: %0d seeds_ready pulses, expected 8", ready);
    $display("%0d cycles, %0d with an unknown output, %0d seeds_ready, %0d seeds", cycle, unknown,
             ready, seeds_seen);
    if (unknown == 0 && ready >= 8 && seeds_seen > 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end
endmodule
