// Crossbar output port: one queue per tagger pair, round-robin arbiter and store index
//
// The port runs a window of 32 steps from win_start. In every step the arbiter
// first takes the head of the first non-empty queue from rr onwards, then the
// copies arriving in that step are pushed, so a queue that was full but popped
// in this step still accepts its arrival. The two taggers of a pair send in
// steps of opposite parity, so a queue gets at most one copy a step. After
// step 31 whatever is left in the queues is dropped and counted, and the next
// window starts with empty queues.
module engine_port
  import l1tt_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      win_start,
  input  logic                      win_live,
  input  logic [BUSES-1:0]          arrive_valid,
  input  logic [BUSES*COPY_W-1:0]   arrive_copy,

  output logic                      take_valid,
  output logic [COPY_W-1:0]         take_copy,
  output logic [COPY_W-1:0]         take_next,
  output logic [4:0]                take_index,

  output logic                      close,
  output logic [5:0]                close_count,
  output logic                      close_trunc,

  output logic [7:0]                inc_accepted,
  output logic [7:0]                inc_truncated
);

  // The queue RAMs are 16 deep whatever DEPTH is. With 8 entries the top
  // address bit of every LUT RAM was a constant, which nextpnr feeds from one
  // ground net spread over the whole die. The count still caps a queue at DEPTH.
  // The pointers step through the 15 nonzero states of a 4-bit LFSR, which
  // takes one LUT per pointer instead of an incrementer. A full queue that
  // pops and pushes in one step must not write the entry it reads, so DEPTH
  // stays below 15. Word 0 is written only in a reset, with the broadcast's
  // copy, which reads zero here from the second cycle of every reset, so
  // the reset leaves it zero whatever the RAM held before.
  localparam int CNT_W = $clog2(DEPTH + 1);

  if (DEPTH > 14) begin : g_depth_check
    $error("engine_port: DEPTH %0d needs more than the 15 pointer states", DEPTH);
  end

  function automatic logic [3:0] advance(input logic [3:0] pointer);
    advance = {pointer[2:0], pointer[3] ^ pointer[2]};
  endfunction

  // window step counter
  logic       active;
  logic [4:0] step;
  logic       live;
  logic       in_window;
  logic       last_step;
  logic       live_now;

  assign in_window = win_start || active;
  assign last_step = active && !win_start && step == 5'd31;
  assign live_now  = win_start ? win_live : live;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step   <= '0;
      live   <= 1'b0;
    end else if (win_start) begin
      active <= 1'b1;
      step   <= 5'd1;
      live   <= win_live;
    end else if (active) begin
      step <= step + 5'd1;
      if (step == 5'd31) active <= 1'b0;
    end
  end

  // queues
  // A copy in queue q came from link 2q or 2q+1, so the upper two bits of its
  // link field are q. The queue RAMs leave them out and the head select puts
  // the index of the granted queue back in their place.
  localparam int LINK_LOW = 36;
  localparam int WORD_W   = COPY_W - 2;

  logic [CNT_W-1:0]  count   [BUSES];
  logic [3:0]        rd_ptr  [BUSES];
  logic [3:0]        wr_ptr  [BUSES];
  logic [3:0]        read_address [BUSES];
  logic [WORD_W-1:0] head    [BUSES];
  logic [BUSES-1:0]  pop;
  logic [BUSES-1:0]  push;
  logic [BUSES-1:0]  drop;

  for (genvar q = 0; q < BUSES; q++) begin : g_queue
    logic [COPY_W-1:0] arrival;
    logic [WORD_W-1:0] mem [16];
    logic [1:0]        unused_link;

    assign arrival     = arrive_copy[q*COPY_W +: COPY_W];
    assign unused_link = arrival[LINK_LOW+1 +: 2];

    always_ff @(posedge clk) begin
      if (push[q] || rst) mem[rst ? 4'd0 : wr_ptr[q]] <= {arrival[COPY_W-1:LINK_LOW+3], arrival[LINK_LOW:0]};
    end

    initial begin
      for (int word = 0; word < 16; word++) mem[word] = '0;
    end

    assign head[q] = mem[read_address[q]];

`ifdef L1TT_SIM
    // Checked from the end of the first reset of two cycles or more, the
    // shortest that the core gives. Before it the port may run on any
    // power-up state, a stray cycle of reset among it.
    /* verilator lint_off PROCASSINIT */
    logic reset_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic reset_before;

    always_ff @(posedge clk) begin
      reset_before <= rst;
      if (rst && reset_before) reset_seen <= 1'b1;
      if (reset_seen && !rst && mem[0] != '0) $error("engine port: word 0 of queue %0d is not zero after a reset", q);
    end
`endif
  end

  // Round-robin arbiter, rr is 0 at step 0. The one-hot grant is registered:
  // it is formed a cycle ahead from the next nonempty flags and the next rr.
  // A queue that will not be granted gets read address 0 with it, so its head
  // reads as zero and the head select is an OR of the three queues. Only the
  // read address flops, the LUT RAM and the OR are in front of the window
  // lookup. Queues are empty outside the window, so the arbiter needs no
  // window gate.
  logic [1:0]        rr, rr_next, rr_after;
  logic [BUSES-1:0]  grant, grant_next;
  logic [BUSES-1:0]  nonempty_next;
  logic              take;
  logic [1:0]        chosen;
  logic [WORD_W-1:0] selected;

  always_comb begin
    chosen   = 2'd0;
    selected = '0;
    for (int q = 0; q < BUSES; q++) begin
      if (grant[q]) chosen = chosen | 2'(q);
      selected = selected | head[q];
    end
  end

  assign take      = grant != '0;
  assign take_next = {selected[WORD_W-1:LINK_LOW+1], chosen, selected[LINK_LOW:0]};

  // pop first, then push
  logic [CNT_W-1:0] count_next [BUSES];
  logic             arriving;
  logic             clear;

  assign arriving = in_window && live_now;
  assign clear    = rst || last_step;

  always_comb begin
    for (int q = 0; q < BUSES; q++) begin
      logic full;
      pop[q]  = grant[q];
      full    = count[q] == CNT_W'(DEPTH) && !grant[q];
      push[q] = arriving && arrive_valid[q] && !full;
      drop[q] = arriving && arrive_valid[q] && full;
      case ({pop[q], push[q]})
        2'b10:   count_next[q] = count[q] - CNT_W'(1);
        2'b01:   count_next[q] = count[q] + CNT_W'(1);
        default: count_next[q] = count[q];
      endcase
    end
  end

  // Next grant. The arrivals come from the broadcast register across the
  // row, so they enter only at the nonempty flags and the last levels of the
  // search. Everything else is formed from local flops: whether a queue keeps
  // a copy without this step's arrival, and which queues the search from
  // rr_next looks at before each queue. The window end clears the grant and
  // rr as a flop reset and stays out of this logic. It does not clear the
  // read addresses, because take_next only counts in a cycle with a take.
  logic [BUSES-1:0] kept;
  logic [BUSES-1:0] ahead [BUSES];

  always_comb begin
    for (int q = 0; q < BUSES; q++) begin
      kept[q]          = count[q] > CNT_W'(1) || (count[q] == CNT_W'(1) && !grant[q]);
      nonempty_next[q] = kept[q] || (arriving && arrive_valid[q]);
    end

    // rr follows the grant bits rather than chosen, because chosen also
    // drives the store and is placed towards it
    rr_after = 2'd0;
    for (int q = 0; q < BUSES; q++) begin
      if (grant[q]) rr_after = rr_after | 2'((q + 1) % BUSES);
    end

    rr_next = take ? rr_after : rr;

    for (int q = 0; q < BUSES; q++) begin
      ahead[q] = '0;
      for (int r = 0; r < BUSES; r++) begin
        for (int p = 0; p < BUSES; p++) begin
          if (rr_next == 2'(r) && (p + BUSES - r) % BUSES < (q + BUSES - r) % BUSES) ahead[q][p] = 1'b1;
        end
      end
      grant_next[q] = nonempty_next[q] && (nonempty_next & ahead[q]) == '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < BUSES; q++) begin
      if (clear) begin
        count[q]  <= '0;
        rd_ptr[q] <= 4'd1;
        wr_ptr[q] <= 4'd1;
      end else begin
        count[q] <= count_next[q];
        if (pop[q])  rd_ptr[q] <= advance(rd_ptr[q]);
        if (push[q]) wr_ptr[q] <= advance(wr_ptr[q]);
      end
    end
    if (clear) begin
      rr    <= 2'd0;
      grant <= '0;
    end else begin
      rr    <= rr_next;
      grant <= grant_next;
    end
    for (int q = 0; q < BUSES; q++) begin
      if (!grant_next[q]) read_address[q] <= 4'd0;
      else if (grant[q])  read_address[q] <= advance(rd_ptr[q]);
      else                read_address[q] <= rd_ptr[q];
    end
  end

  // Store index. Step 0 never takes a copy, so at most 31 are stored and the
  // index cannot overflow. The final count is read in the cycle of close, and
  // the index is cleared then because the next window takes nothing in its
  // step 0 either.
  logic [5:0] store_count;
  logic       trunc_seen;

  assign close_count = store_count;

  always_ff @(posedge clk) begin
    take_valid <= 1'b0;
    close      <= 1'b0;
    if (rst) begin
      store_count <= '0;
    end else begin
      if (take) begin
        take_valid <= 1'b1;
        take_copy  <= take_next;
        take_index <= store_count[4:0];
      end
      close <= last_step;
      if (close)     store_count <= '0;
      else if (take) store_count <= store_count + 6'd1;
    end
  end

  // Truncation is counted over two more cycles, from the drops of each step and
  // the copies left after step 31. The increments therefore come two cycles
  // after take_valid, and close_trunc one cycle after close. The copies left
  // are a running total over the three queues, pushes less takes, so no queue
  // level has to be summed at the window end. The total runs a cycle behind,
  // which the flush makes up with the last step's pushes and take. Pushes less
  // the take are registered as one signed change, so the total does not wait
  // for take_valid, which drives the whole store and is placed towards it.
  localparam int HELD_W = $clog2(BUSES * DEPTH + 1);

  logic [BUSES-1:0]  dropped;
  logic              flushed;
  logic [2:0]        change;
  logic [HELD_W-1:0] held;
  logic [HELD_W-1:0] left;
  logic [HELD_W-1:0] left_count;
  logic [1:0]        dropped_count;
  logic              accepted_delay;

  assign left = held + HELD_W'($signed(change));

  always_ff @(posedge clk) begin
    dropped        <= drop;
    flushed        <= last_step && !rst;
    accepted_delay <= take_valid;
    change         <= rst ? 3'd0 : 3'($countones(push)) - 3'(take);
    if (rst || flushed) held <= '0;
    else                held <= left;
  end

  always_ff @(posedge clk) begin
    dropped_count <= 2'($countones(dropped));
    left_count    <= flushed ? left : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trunc_seen    <= 1'b0;
      close_trunc   <= 1'b0;
      inc_accepted  <= '0;
      inc_truncated <= '0;
    end else begin
      inc_accepted  <= 8'(accepted_delay);
      inc_truncated <= 8'(HELD_W'(dropped_count) + left_count);
      if (flushed) begin
        close_trunc <= trunc_seen || dropped != '0 || left != '0;
        trunc_seen  <= 1'b0;
      end else begin
        trunc_seen  <= trunc_seen || dropped != '0;
      end
    end
  end

endmodule
