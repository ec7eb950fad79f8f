// Saturating 48-bit event counters, kept in block RAM with small pre-counters
//
// Each counter adds its increments into a small pre-counter. A sweep visits
// one counter per cycle, moves its pre-counter into an output register that
// is zero in every other cycle, and adds the OR of all output registers into
// the 48-bit total in the accumulator RAM. A snapshot or clear at phase 0
// moves every pre-counter into a held register at once, and the next sweep
// drains the held part the same way and writes the snapshot RAM, or restarts
// the total after a clear, so both act on the same cycle for all counters.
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
  output logic                        draining,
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

  function automatic logic [COUNTERS-1:0] live_counters();
    for (int k = 0; k < COUNTERS; k++) live_counters[k] = INCREMENT_WIDTHS[4*k +: 4] != 4'd0;
  endfunction

  // The sweep comes back to a counter every COUNTERS cycles, so a pre-counter
  // of its increment width plus INDEX_W bits can never overflow.
  localparam int INDEX_W = $clog2(COUNTERS);
  localparam int PRE_W   = widest_increment() + INDEX_W;
  localparam logic [COUNTERS-1:0] LIVE = live_counters();

  localparam int GROUP_W = INDEX_W > 4 ? 4 : INDEX_W - 1;
  localparam int MEMBERS = 2**GROUP_W;
  localparam int GROUPS  = 2**(INDEX_W - GROUP_W);

  // strobes
  // The snapshot and clear take one register here, and the increments two,
  // so that the sum a pre-counter holds at the strobe is the value before the
  // strobe cycle's increment.
  logic take_snapshot, take_clear;

  always_ff @(posedge clk) begin
    take_snapshot <= snapshot && !rst;
    take_clear    <= clear && !rst;
  end

  // sweep position
  // The binary position addresses the RAMs. Two one-hot rings, members and
  // groups, give each counter its visit from one AND, with no compare.
  logic [INDEX_W-1:0] sweep;
  logic               settling;
  logic [MEMBERS-1:0] member_ring;
  logic [GROUPS-1:0]  group_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep       <= '0;
      settling    <= 1'b1;
      member_ring <= MEMBERS'(1);
      group_ring  <= GROUPS'(1);
    end else begin
      sweep       <= sweep + 1'b1;
      if (sweep == INDEX_W'(COUNTERS - 1)) settling <= 1'b0;
      member_ring <= {member_ring[MEMBERS-2:0], member_ring[MEMBERS-1]};
      if (member_ring[MEMBERS-1]) group_ring <= {group_ring[GROUPS-2:0], group_ring[GROUPS-1]};
    end
  end

  // drain window
  // The held parts are drained over the COUNTERS - 1 visits after the strobe.
  // The counter visited in the strobe cycle itself moves its value through
  // the output register instead. A new strobe must wait for the window to
  // end, or it would overwrite held parts not yet drained. Draining tells the
  // host that the window still runs in the next cycle, so that it can hold
  // the next strobe back from registers alone.
  logic [INDEX_W-1:0] window_left;
  logic               window_snapshot, window_clear;
  logic               window_next;

  assign window_next = take_snapshot || take_clear || window_left > INDEX_W'(1);
  assign draining    = take_snapshot || take_clear || window_left > INDEX_W'(2);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_left <= '0;
    end else if (take_snapshot || take_clear) begin
      window_left     <= INDEX_W'(COUNTERS - 1);
      window_snapshot <= take_snapshot;
      window_clear    <= take_clear;
    end else if (window_left != '0) begin
      window_left <= window_left - 1'b1;
    end
  end

  // Copies per group of 16 counters
  // The strobe, the window and the reset each reached about 1,400 to 2,800
  // pins across the die from one flop, so every group has its own copies,
  // which match the originals cycle for cycle. The reset copy is one cycle
  // behind the bank reset. That delay is not seen, because the first sweep
  // after a reset overwrites every total.
  logic [GROUPS-1:0] group_strobe, group_window, group_rst;

  for (genvar g = 0; g < GROUPS; g++) begin : g_copies
    logic strobe_copy, window_copy, rst_copy;

    always_ff @(posedge clk) begin
      strobe_copy <= (snapshot || clear) && !rst;
      window_copy <= window_next && !rst;
      rst_copy    <= rst;
    end

    assign group_strobe[g] = strobe_copy;
    assign group_window[g] = window_copy;
    assign group_rst[g]    = rst_copy;
  end

  // pre-counters
  // Only the sums pass through LUTs. The restart, the output register and
  // the held output use the flops' synchronous reset, so each costs one LUT
  // per counter and none per bit.
  logic [COUNTERS-1:0][PRE_W-1:0] taken_part, held_part;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_pre
    localparam int WIDTH  = int'(INCREMENT_WIDTHS[4*k +: 4]);
    localparam int PART_W = WIDTH + INDEX_W;
    localparam int G      = k / MEMBERS;
    localparam int M      = k % MEMBERS;

    if (WIDTH == 0) begin : g_unused
      assign taken_part[k] = '0;
      assign held_part[k]  = '0;
    end else begin : g_live
      logic [WIDTH-1:0]  step, step_late;
      logic [PART_W-1:0] pre, sum, taken, held, held_out;
      logic              visit;

      assign visit = member_ring[M] && group_ring[G];
      assign sum   = pre + PART_W'(step_late);

      always_ff @(posedge clk) begin
        if (group_rst[G]) begin
          step      <= '0;
          step_late <= '0;
        end else begin
          step      <= increment[k][WIDTH-1:0];
          step_late <= step;
        end

        if (group_rst[G] || visit || group_strobe[G]) pre <= '0;
        else pre <= sum;

        taken    <= visit ? sum : '0;
        held_out <= visit && group_window[G] ? held : '0;
        if (group_strobe[G]) held <= sum;
      end

      assign taken_part[k] = PRE_W'(taken);
      assign held_part[k]  = PRE_W'(held_out);
    end

`ifndef SYNTHESIS
    // Bits above the width are dropped, so a producer that outgrows its
    // width would lose counts without any other sign.
    always @(posedge clk) begin
      if (!rst && (increment[k] >> WIDTH) != '0)
        $error("counter %0d: increment %0d does not fit in %0d bits", k, increment[k], WIDTH);
    end
`endif
  end

  (* ram_style = "block" *) logic [48:0] total [COUNTERS];
  (* ram_style = "block" *) logic [48:0] shown [COUNTERS];

  initial for (int k = 0; k < COUNTERS; k++) total[k] = {1'b0, COUNT_PRESET};

  // sweep stage 0: the visited counter loads its output registers
  logic [INDEX_W-1:0] sweep_0;
  logic               snapshot_0, clear_0, boundary_0, settling_0;

  always_ff @(posedge clk) begin
    sweep_0    <= sweep;
    snapshot_0 <= take_snapshot || (window_left != '0 && window_snapshot);
    clear_0    <= take_clear || (window_left != '0 && window_clear);
    boundary_0 <= take_snapshot || take_clear;
    settling_0 <= settling || rst;
  end

  // sweep stage 1: OR within each group, read the total
  logic [GROUPS-1:0][PRE_W-1:0] group_taken, group_held;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [PRE_W-1:0] any_taken, any_held;

    always_comb begin
      any_taken = '0;
      any_held  = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        any_taken = any_taken | taken_part[g * MEMBERS + m];
        any_held  = any_held | held_part[g * MEMBERS + m];
      end
    end

    always_ff @(posedge clk) begin
      group_taken[g] <= any_taken;
      group_held[g]  <= any_held;
    end
  end

  logic [48:0] total_1;
  logic [INDEX_W-1:0] index_1;
  logic        snapshot_1, clear_1, boundary_1, settling_1;

  always_ff @(posedge clk) begin
    total_1    <= total[sweep_0];
    index_1    <= sweep_0;
    // An unused counter takes no snapshot and keeps the zero written while settling.
    snapshot_1 <= snapshot_0 && LIVE[sweep_0];
    clear_1    <= clear_0;
    boundary_1 <= boundary_0;
    settling_1 <= settling_0 || rst;
  end

  // sweep stage 2: OR across the groups
  // The RAM word is registered before the add, since the block RAM has no
  // output register here and its 4.9 ns clock to out left the 49-bit add
  // short of margin. The next visit to the same counter is COUNTERS cycles
  // later, so the later write-back meets no read.
  logic [PRE_W-1:0] all_taken, all_held;

  always_comb begin
    all_taken = '0;
    all_held  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      all_taken = all_taken | group_taken[g];
      all_held  = all_held | group_held[g];
    end
  end

  // The counter visited at the strobe has its value before the strobe in the
  // taken part and nothing held. Every other counter of the window has it in
  // the held part and what came after the strobe in the taken part.
  logic [INDEX_W-1:0] index_2;
  logic [48:0]        total_2;
  logic [PRE_W:0]     added_2;
  logic [PRE_W-1:0]   shown_2;
  logic               snapshot_2, clear_2, settling_2;

  always_ff @(posedge clk) begin
    index_2    <= index_1;
    total_2    <= total_1;
    shown_2    <= boundary_1 ? all_taken : all_held;
    if (!clear_1)        added_2 <= (PRE_W + 1)'(all_taken) + (PRE_W + 1)'(all_held);
    else if (boundary_1) added_2 <= '0;
    else                 added_2 <= (PRE_W + 1)'(all_taken);
    snapshot_2 <= snapshot_1;
    clear_2    <= clear_1;
    settling_2 <= settling_1 || rst;
  end

  // sweep stage 3: add and write back
  function automatic logic [48:0] add_saturating(input logic [48:0] value, input logic [PRE_W:0] part);
    logic [48:0] sum;
    sum = {1'b0, value[47:0]} + 49'(part);
    if (value[48] || sum[48]) add_saturating = {1'b1, 48'hFFFF_FFFF_FFFF};
    else                      add_saturating = sum;
  endfunction

  logic [48:0] new_total, snap_value;

  assign new_total  = settling_2 ? {1'b0, COUNT_PRESET}
                                 : clear_2 ? 49'(added_2) : add_saturating(total_2, added_2);
  assign snap_value = add_saturating(total_2, (PRE_W + 1)'(shown_2));

  always_ff @(posedge clk) begin
    total[index_2] <= new_total;
    if (snapshot_2 || settling_2) shown[index_2] <= settling_2 ? '0 : snap_value;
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

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && (take_snapshot || take_clear) && window_left != '0)
      $error("counter snapshot or clear while the held parts of the last one drain");
  end
`endif

endmodule
