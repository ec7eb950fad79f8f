// Saturating 48-bit event counters, kept in block RAM with small pre-counters
//
// Each counter adds its increments into a small pre-counter. A sweep visits
// one counter per cycle and adds its pre-counter into the 48-bit total in the
// accumulator RAM, so every counter is folded in once every COUNTERS cycles.
// A snapshot or clear at phase 0 holds every pre-counter as it stood in that
// cycle, and the sweep then writes the snapshot RAM (total plus held part) and
// restarts the total after a clear, so both act on the same cycle for all
// counters although the RAM is written over the following sweep.
module host_counters #(
  parameter int          COUNTERS     = 256,
  // bits of each counter's increment, 0 to 8, where 0 leaves the counter unused
  parameter logic [4*COUNTERS-1:0] INCREMENT_WIDTHS = {COUNTERS{4'd8}},
  parameter logic [47:0] COUNT_PRESET = '0   // value after reset, for tests near the top only
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [COUNTERS-1:0][7:0]    increment,
  input  logic                        snapshot,
  input  logic                        clear,
  input  logic [$clog2(COUNTERS)-1:0] read_index,
  input  logic                        read_high,
  output logic [31:0]                 read_data
);

  function automatic int widest_increment();
    widest_increment = 0;
    for (int k = 0; k < COUNTERS; k++)
      if (int'(INCREMENT_WIDTHS[4*k +: 4]) > widest_increment)
        widest_increment = int'(INCREMENT_WIDTHS[4*k +: 4]);
  endfunction

  // The sweep comes back to a counter every COUNTERS cycles, so a pre-counter
  // of its increment width plus INDEX_W bits can never overflow.
  localparam int INDEX_W = $clog2(COUNTERS);
  localparam int PRE_W   = widest_increment() + INDEX_W;

  // input stage
  // Increments and the two strobes take one register here, so the increments
  // can come from anywhere on the die. Delaying them alike keeps the snapshot
  // on the value before its own cycle's increment.
  //
  // The core reset comes from the far side of the die, so the bank takes it
  // through a register of its own and runs one cycle behind it. Its reset then
  // ends one cycle later, which drops the increments of the second cycle after
  // the core reset as well as of the first. The check below holds both at zero.
  logic bank_rst;
  logic take_snapshot, take_clear;

  always_ff @(posedge clk) begin
    bank_rst      <= rst;
    take_snapshot <= snapshot && !bank_rst;
    take_clear    <= clear && !bank_rst;
  end

  // sweep position
  logic [INDEX_W-1:0] sweep;
  logic               settling;

  always_ff @(posedge clk) begin
    if (bank_rst) begin
      sweep    <= '0;
      settling <= 1'b1;
    end else begin
      sweep <= sweep + 1'b1;
      if (sweep == INDEX_W'(COUNTERS - 1)) settling <= 1'b0;
    end
  end

  // Copies per group of 16 counters
  // The sweep, the two strobes and the reset each reached about 1,400 to 2,800
  // pins across the die from one flop. Every group has its own copies of the
  // sweep and strobes, which match the originals cycle for cycle, and a
  // registered reset one cycle behind the bank reset. That delay is not seen,
  // because the first sweep after a reset overwrites every total. The strobe
  // copies are not gated with the reset, since the group reset of the next
  // cycle masks them.
  localparam int GROUP_W = INDEX_W > 4 ? 4 : INDEX_W - 1;
  localparam int GROUPS  = (COUNTERS + 2**GROUP_W - 1) / 2**GROUP_W;

  logic [GROUPS-1:0][INDEX_W-1:0] group_sweep;
  logic [GROUPS-1:0]              group_snapshot, group_clear, group_rst;

  for (genvar g = 0; g < GROUPS; g++) begin : g_copies
    logic [INDEX_W-1:0] sweep_copy;
    logic               snapshot_copy, clear_copy, rst_copy;

    always_ff @(posedge clk) begin
      sweep_copy    <= bank_rst ? '0 : sweep_copy + 1'b1;
      snapshot_copy <= snapshot;
      clear_copy    <= clear;
      rst_copy      <= bank_rst;
    end

    assign group_sweep[g]    = sweep_copy;
    assign group_snapshot[g] = snapshot_copy;
    assign group_clear[g]    = clear_copy;
    assign group_rst[g]      = rst_copy;
  end

  // pre-counters
  logic [COUNTERS-1:0][PRE_W-1:0] taken_part;
  logic [COUNTERS-1:0][PRE_W-1:0] held_part;
  logic [COUNTERS-1:0]            snap_pending, clear_pending;
  logic [COUNTERS-1:0]            live;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_pre
    localparam int WIDTH  = int'(INCREMENT_WIDTHS[4*k +: 4]);
    localparam int PART_W = WIDTH + INDEX_W;

    if (WIDTH == 0) begin : g_unused
      assign taken_part[k]    = '0;
      assign held_part[k]     = '0;
      assign snap_pending[k]  = 1'b0;
      assign clear_pending[k] = 1'b0;
      assign live[k]          = 1'b0;
    end else begin : g_live
      logic [WIDTH-1:0]  step;
      logic [PART_W-1:0] pre, held;
      logic              snap_wait, clear_wait;
      logic              visit;

      localparam int G = k / 2**GROUP_W;

      assign visit = group_sweep[G] == INDEX_W'(k);

      always_ff @(posedge clk) begin
        if (group_rst[G]) begin
          step       <= '0;
          pre        <= '0;
          held       <= '0;
          snap_wait  <= 1'b0;
          clear_wait <= 1'b0;
        end else begin
          step <= increment[k][WIDTH-1:0];
          pre  <= visit ? PART_W'(step) : pre + PART_W'(step);
          if (group_snapshot[G] || group_clear[G]) held <= pre;
          if (group_snapshot[G] && !visit) snap_wait <= 1'b1;
          else if (visit)                  snap_wait <= 1'b0;
          if (group_clear[G] && !visit)    clear_wait <= 1'b1;
          else if (visit)                  clear_wait <= 1'b0;
        end
      end

      assign taken_part[k]    = PRE_W'(pre);
      assign held_part[k]     = PRE_W'(held);
      assign snap_pending[k]  = snap_wait;
      assign clear_pending[k] = clear_wait;
      assign live[k]          = 1'b1;
    end

`ifndef SYNTHESIS
    // Bits above the width are dropped, so a producer that outgrows its
    // width would lose counts without any other sign.
    always @(posedge clk) begin
      if (!rst && (increment[k] >> WIDTH) != '0)
        $error("counter %0d: increment %0d does not fit in %0d bits", k, increment[k], WIDTH);
      if (!rst && group_rst[k / 2**GROUP_W] && increment[k] != '0)
        $error("counter %0d: increment %0d in a cycle of the bank reset after the core reset", k, increment[k]);
    end
`endif
  end

  (* ram_style = "block" *) logic [48:0] total [COUNTERS];
  (* ram_style = "block" *) logic [48:0] shown [COUNTERS];

  initial for (int k = 0; k < COUNTERS; k++) total[k] = {1'b0, COUNT_PRESET};

  // sweep stage 0: each group registers its visited member
  // The member multiplexer follows the group's own sweep copy and the group
  // multiplexer takes its registers one cycle later, so the sweep, the two
  // strobes and the settling flag are delayed alike to stay with them.
  logic [GROUPS-1:0][PRE_W-1:0] group_taken, group_held;
  logic [GROUPS-1:0]            group_snap_pending, group_clear_pending, group_live;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int MEMBERS = 2**GROUP_W;

    logic [MEMBERS-1:0][PRE_W-1:0] member_taken, member_held;
    logic [MEMBERS-1:0]            member_snap, member_clear, member_live;
    logic [GROUP_W-1:0]            member;

    for (genvar m = 0; m < MEMBERS; m++) begin : g_member
      if (g * MEMBERS + m < COUNTERS) begin : g_counter
        assign member_taken[m] = taken_part[g * MEMBERS + m];
        assign member_held[m]  = held_part[g * MEMBERS + m];
        assign member_snap[m]  = snap_pending[g * MEMBERS + m];
        assign member_clear[m] = clear_pending[g * MEMBERS + m];
        assign member_live[m]  = live[g * MEMBERS + m];
      end else begin : g_none
        assign member_taken[m] = '0;
        assign member_held[m]  = '0;
        assign member_snap[m]  = 1'b0;
        assign member_clear[m] = 1'b0;
        assign member_live[m]  = 1'b0;
      end
    end

    assign member = group_sweep[g][GROUP_W-1:0];

    always_ff @(posedge clk) begin
      group_taken[g]         <= member_taken[member];
      group_held[g]          <= member_held[member];
      group_snap_pending[g]  <= member_snap[member];
      group_clear_pending[g] <= member_clear[member];
      group_live[g]          <= member_live[member];
    end
  end

  logic [INDEX_W-1:0] sweep_0;
  logic [GROUPS-1:0]  group_select_0;
  logic               snapshot_0, clear_0, settling_0;

  always_ff @(posedge clk) begin
    sweep_0        <= sweep;
    group_select_0 <= GROUPS'(1) << sweep[INDEX_W-1:GROUP_W];
    snapshot_0 <= take_snapshot;
    clear_0    <= take_clear;
    settling_0 <= settling || bank_rst;
  end

  // sweep stage 1: read the total and pick the group
  // The group is picked with a registered one-hot select, as an OR of the
  // selected group registers.
  logic [INDEX_W-1:0] index_1;
  logic [48:0]        total_1;
  logic [PRE_W-1:0]   taken_1, held_1;
  logic               snap_1, clear_1, settling_1;

  logic [PRE_W-1:0] chosen_taken, chosen_held;
  logic             chosen_snap, chosen_clear, chosen_live;

  always_comb begin
    chosen_taken = '0;
    chosen_held  = '0;
    chosen_snap  = 1'b0;
    chosen_clear = 1'b0;
    chosen_live  = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      chosen_taken = chosen_taken | ({PRE_W{group_select_0[g]}} & group_taken[g]);
      chosen_held  = chosen_held | ({PRE_W{group_select_0[g]}} & group_held[g]);
      chosen_snap  = chosen_snap | (group_select_0[g] && group_snap_pending[g]);
      chosen_clear = chosen_clear | (group_select_0[g] && group_clear_pending[g]);
      chosen_live  = chosen_live | (group_select_0[g] && group_live[g]);
    end
  end

  always_ff @(posedge clk) begin
    total_1    <= total[sweep_0];
    index_1    <= sweep_0;
    taken_1    <= chosen_taken;
    held_1     <= chosen_held;
    // A strobe in the visit's own cycle acts here directly, since the held
    // copy of this counter is then the part being taken. An unused counter
    // takes no snapshot and keeps the zero written while settling.
    snap_1     <= chosen_live && (chosen_snap || snapshot_0);
    clear_1    <= chosen_clear || clear_0;
    settling_1 <= settling_0 || bank_rst;
    if (snapshot_0 || clear_0) held_1 <= chosen_taken;
  end

  // sweep stage 2: the RAM word is registered before the add, since the
  // block RAM has no output register here and its 4.9 ns clock to out left
  // the 49-bit add short of margin. The next visit to the same counter is
  // COUNTERS cycles later, so the later write-back meets no read.
  logic [INDEX_W-1:0] index_2;
  logic [48:0]        total_2;
  logic [PRE_W-1:0]   taken_2, held_2;
  logic               snap_2, clear_2, settling_2;

  always_ff @(posedge clk) begin
    index_2    <= index_1;
    total_2    <= total_1;
    taken_2    <= taken_1;
    held_2     <= held_1;
    snap_2     <= snap_1;
    clear_2    <= clear_1;
    settling_2 <= settling_1 || bank_rst;
  end

  // sweep stage 3: add and write back
  function automatic logic [48:0] add_saturating(input logic [48:0] value, input logic [PRE_W-1:0] part);
    logic [48:0] sum;
    sum = {1'b0, value[47:0]} + 49'(part);
    if (value[48] || sum[48]) add_saturating = {1'b1, 48'hFFFF_FFFF_FFFF};
    else                      add_saturating = sum;
  endfunction

  logic [48:0] after_clear, new_total, snap_value;

  assign after_clear = add_saturating('0, taken_2 - held_2);
  assign new_total   = settling_2 ? {1'b0, COUNT_PRESET}
                                  : clear_2 ? after_clear : add_saturating(total_2, taken_2);
  assign snap_value  = add_saturating(total_2, held_2);

  always_ff @(posedge clk) begin
    total[index_2] <= new_total;
    if (snap_2 || settling_2) shown[index_2] <= settling_2 ? '0 : snap_value;
  end

  // reads see only the snapshot RAM
  logic [INDEX_W-1:0] read_index_1;
  logic               high_1, high_2;
  logic [48:0]        read_value;

  always_ff @(posedge clk) begin
    read_index_1 <= read_index;
    high_1       <= read_high;
    read_value   <= shown[read_index_1];
    high_2       <= high_1;
    read_data    <= high_2 ? {read_value[48], 15'h0, read_value[47:32]} : read_value[31:0];
  end

endmodule
