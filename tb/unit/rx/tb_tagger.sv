// Unit testbench of the tagger against a table model kept in the testbench
`timescale 1ns/1ps

module tb_tagger;
  import l1tt_pkg::*;

  parameter TABLE_DIR = "tables";
  localparam int LINK = 5;

  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  logic              rst = 1'b1;
  logic              in_valid = 1'b0;
  logic [STUB_W-1:0] in_stub = '0;
  logic [3:0]        in_slot = '0;
  logic              in_bank = 1'b0;
  logic              tw_valid = 1'b0, tw_sel = 1'b0, tw_bank = 1'b0;
  logic [1:0]        tw_table = '0;
  logic [9:0]        tw_index = '0;
  logic [31:0]       tw_data = '0;
  logic              out_valid;
  logic [COPY_W-1:0] out_copy;
  logic [31:0]       out_mask;

  tagger #(.LINK(LINK), .TABLE_DIR(TABLE_DIR)) dut (
    .clk(clk), .rst(rst),
    .in_valid(in_valid), .in_stub(in_stub), .in_slot(in_slot), .in_bank(in_bank),
    .tw_valid(tw_valid), .tw_sel(tw_sel), .tw_table(tw_table), .tw_index(tw_index),
    .tw_data(tw_data), .tw_bank(tw_bank),
    .out_valid(out_valid), .out_copy(out_copy), .out_mask(out_mask)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // table model, same rule as the files written by run.sh
  logic [31:0] model_pair [2][256];
  logic [2:0]  model_region [2][1024];
  int fault = 0;

  initial begin
    if ($test$plusargs("fault1")) fault = 1;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 256; i++) model_pair[b][i] = 32'h9E3779B1 * i ^ 32'h5A5A0000;
      for (int i = 0; i < 1024; i++) model_region[b][i] = 3'((i * 5 + i / 64) % 8);
    end
    if (fault == 1) model_pair[0][7] ^= 32'h1;
  end

  // expected outputs, TAGGER_LAT cycles later
  logic [COPY_W-1:0] expected_copy [$];
  logic [31:0]       expected_mask [$];
  int                expected_cycle [$];
  int cycle = 0;
  int output_errors = 0;
  int outputs_seen = 0;
  int late_errors = 0;

  function automatic logic [3:0] rz_bin(input logic [35:0] stub);
    return stub[35:32] < 4'd6 ? stub[12:9] : stub[19:16];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && in_valid) begin
      expected_mask.push_back(model_pair[in_bank][{in_stub[35:32], rz_bin(in_stub)}]);
      expected_copy.push_back({model_region[in_bank][{in_stub[35:32], in_stub[31:26]}],
                               3'(LINK), in_slot, in_stub[31:0]});
      expected_cycle.push_back(cycle + TAGGER_LAT);
    end
    if (!rst && out_valid) begin
      outputs_seen++;
      if (expected_cycle.size() == 0) begin
        output_errors++;
      end else begin
        if (expected_cycle[0] != cycle) late_errors++;
        if (out_mask !== expected_mask[0] || out_copy !== expected_copy[0]) begin
          output_errors++;
          if (output_errors < 5)
            $display("  mismatch cycle %0d: mask %h copy %h, expected %h %h", cycle, out_mask,
                     out_copy, expected_mask[0], expected_copy[0]);
        end
        void'(expected_mask.pop_front());
        void'(expected_copy.pop_front());
        void'(expected_cycle.pop_front());
      end
    end
  end

  task automatic lookup(input logic [35:0] stub, input logic [3:0] slot, input logic bank);
    in_valid <= 1'b1;
    in_stub  <= stub;
    in_slot  <= slot;
    in_bank  <= bank;
    @(posedge clk);
    in_valid <= 1'b0;
  endtask

  task automatic table_write(input logic sel, input logic [1:0] table_id, input logic [9:0] index,
                             input logic [31:0] data, input logic bank);
    tw_valid <= 1'b1;
    tw_sel   <= sel;
    tw_table <= table_id;
    tw_index <= index;
    tw_data  <= data;
    tw_bank  <= bank;
    @(posedge clk);
    tw_valid <= 1'b0;
    if (sel && table_id == 2'd0) model_pair[bank][index[7:0]] = data;
    if (sel && table_id == 2'd1) model_region[bank][index] = data[2:0];
  endtask

  function automatic logic [35:0] make_stub(input int layer, input int phi, input int r, input int z,
                                            input int bend);
    return {4'(layer), 12'(phi), 7'(r), 9'(z), 4'(bend)};
  endfunction

  task automatic drain();
    repeat (TAGGER_LAT + 2) @(posedge clk);
  endtask

  int errors_before;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    #1;
    check(out_valid === 1'b0, "out_valid low and known after reset");

    // defaults, every layer, barrel and disk bins
    for (int layer = 0; layer < 16; layer++)
      for (int bin = 0; bin < 16; bin++) begin
        lookup(make_stub(layer, bin * 256 + 17, bin * 8 + 3, bin * 32 - 256 + 5, bin - 8), 4'(bin), 1'(bin));
      end
    drain();
    check(output_errors == 0 && outputs_seen == 256 && late_errors == 0,
          $sformatf("default tables of both banks, every layer and bin (%0d outputs)", outputs_seen));

    // barrel uses z[8:5], disk r[6:3]
    errors_before = output_errors;
    lookup(make_stub(2, 0, 127, 9'h0A0, 0), 4'd1, 1'b0);
    lookup(make_stub(8, 0, 7'h28, 9'h1FF, 0), 4'd2, 1'b0);
    drain();
    check(output_errors == errors_before, "barrel stub binned on z, disk stub on r");

    // hand-made entries in bank 1
    table_write(1'b1, 2'd0, {2'b00, 4'd2, 4'd5}, 32'h0000_0030, 1'b1);
    table_write(1'b1, 2'd1, {4'd2, 6'd9}, 32'h0000_0006, 1'b1);
    table_write(1'b1, 2'd0, {2'b00, 4'd7, 4'd1}, 32'h0280_0000, 1'b1);
    table_write(1'b0, 2'd0, {2'b00, 4'd2, 4'd6}, 32'hFFFF_FFFF, 1'b1);
    table_write(1'b1, 2'd2, {2'b00, 4'd2, 4'd6}, 32'hFFFF_FFFF, 1'b1);
    @(posedge clk);
    lookup(make_stub(2, 9 * 64 + 3, 30, 5 * 32 + 1, 3), 4'd7, 1'b1);
    repeat (TAGGER_LAT - 1) @(posedge clk);
    #1;
    check(out_valid && out_mask == 32'h0000_0030 && out_copy[41:39] == 3'd6 &&
          out_copy[38:36] == 3'(LINK) && out_copy[35:32] == 4'd7,
          $sformatf("hand-made entries read back in bank 1 (mask %h region %0d)", out_mask, out_copy[41:39]));
    lookup(make_stub(2, 9 * 64 + 3, 30, 5 * 32 + 1, 3), 4'd7, 1'b0);
    lookup(make_stub(7, 4, 8 * 1 + 2, 0, -1), 4'd15, 1'b1);
    lookup(make_stub(2, 0, 30, 6 * 32, 0), 4'd3, 1'b1);
    drain();
    check(output_errors == 0, "bank 0 untouched, unselected and non-tagger writes ignored");

    // full rate with writes to the other bank in the same cycles
    errors_before = output_errors;
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 1000; i++) begin
        in_valid <= 1'($urandom_range(0, 3) != 0);
        in_stub  <= {$urandom, $urandom};
        in_slot  <= 4'($urandom);
        in_bank  <= 1'(pass);
        tw_valid <= 1'b1;
        tw_sel   <= 1'b1;
        tw_table <= 2'($urandom_range(0, 1));
        tw_index <= 10'($urandom);
        tw_data  <= $urandom;
        tw_bank  <= 1'(1 - pass);
        @(posedge clk);
        if (tw_table == 2'd0) model_pair[tw_bank][tw_index[7:0]] = tw_data;
        else model_region[tw_bank][tw_index] = tw_data[2:0];
      end
      in_valid <= 1'b0;
      tw_valid <= 1'b0;
      drain();
    end
    check(output_errors == errors_before && late_errors == 0 && expected_cycle.size() == 0,
          $sformatf("full-rate lookups with writes to the other bank (%0d outputs)", outputs_seen));

    // the writes of the last loop are seen by later lookups
    errors_before = output_errors;
    for (int i = 0; i < 300; i++) lookup({$urandom, $urandom}, 4'($urandom), 1'($urandom));
    drain();
    check(output_errors == errors_before, "written entries read back in both banks");

    // +collide: a write to the address of the lookup in flight, which the
    // table assertion under L1TT_SIM must flag
    if ($test$plusargs("collide")) begin
      lookup(make_stub(3, 0, 0, 2 * 32, 0), 4'd0, 1'b0);
      table_write(1'b1, 2'd0, {2'b00, 4'd3, 4'd2}, 32'h0000_0001, 1'b0);
      drain();
    end

    $display("tagger: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1_000_000;
    $display("FAIL time-out");
    $display("tagger: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
