// Seed engine with its inner and outer crossbar ports
//
// The two ports fill their stores during the 32-step window of an event. The
// pair finder then walks the outer copies one per step against every inner copy
// at once and drains the hit mask two pairs per step into the calculators, and
// passing seeds go into a per-event buffer of 11 that the merger reads.
// Every stage runs at fixed cycles counted from win_start (W below), with the
// ports in W to W+31, the finder steps in W+39 to W+70 and the last seed
// written in W+79, so three events are in flight at once.
module engine_slice
  import l1tt_pkg::*;
#(
  parameter int ENGINE    = 0,
  parameter     TABLE_DIR = "rtl/tables"
) (
  input  logic                    clk,
  input  logic [SLICE_RESETS-1:0] rst,

  input  logic [BUSES-1:0]        bc_valid,
  input  logic [BUSES*COPY_W-1:0] bc_copy,
  input  logic [BUSES*2-1:0]      bc_port,
  input  logic                    win_start,
  input  logic                    win_bank,
  input  logic                    win_live,

  input  logic                    tw_valid,
  input  logic                    tw_sel,
  input  logic [1:0]              tw_table,
  input  logic [9:0]              tw_index,
  input  logic [31:0]             tw_data,
  input  logic                    tw_bank,

  output logic                    seeds_ready,
  output logic [3:0]              seed_count,
  output logic [3:0]              trunc,
  input  logic [3:0]              seed_index,
  output logic [SEED_W-1:0]       seed_data,

  output logic [7:0]              inc_inner_accepted,
  output logic [7:0]              inc_inner_truncated,
  output logic [7:0]              inc_outer_accepted,
  output logic [7:0]              inc_outer_truncated,
  output logic [7:0]              inc_pairs,
  output logic [7:0]              inc_pairs_truncated,
  output logic [7:0]              inc_outer_untested,
  output logic [7:0]              inc_seeds,
  output logic [7:0]              inc_seeds_truncated
);

  localparam logic [7:0] TENS  = 8'(48 + ENGINE / 10);
  localparam logic [7:0] UNITS = 8'(48 + ENGINE % 10);
  localparam WINDOW_FILE = {TABLE_DIR, "/window_e", TENS, UNITS, ".hex"};
  localparam CUTS_FILE   = {TABLE_DIR, "/cuts_e", TENS, UNITS, ".hex"};

  // event schedule, cycles after win_start
  localparam int PRODUCER_START = 33;
  localparam int FINDER_START   = 39;
  localparam int SEED_OPEN      = 47;
  localparam int DELAY_MAX      = ENGINE_LAT - 1;

  // Reset copies, all equal and in step, one for each part of the slice, so
  // that each reset net stays within its part. One copy for the whole slice
  // drove 487 resets and enables over up to 68 by 52 tiles, and the placer
  // could put it 9 ns of route from the pair tests (run 103, seed 3).
  logic       rst_schedule, rst_inner, rst_outer, rst_store, rst_finder, rst_calc, rst_seeds;
  logic [1:0] rst_tests;

  assign rst_schedule = rst[0];  // window delay line and event numbering
  assign rst_inner    = rst[1];  // inner port
  assign rst_outer    = rst[2];  // outer port
  assign rst_store    = rst[3];  // store registers and the producer
  assign rst_tests    = rst[5:4];  // tested bank, entries 0 to 15 and 16 to 31
  assign rst_finder   = rst[6];  // pair finder and window close
  assign rst_calc     = rst[7];  // both calculators
  assign rst_seeds    = rst[8];  // seed buffer and hand-over

`ifdef L1TT_SIM
  always_ff @(posedge clk) begin
    if (rst != '0 && rst != '1)
      $error("engine %0d: reset copies apart (%b)", ENGINE, rst);
  end
`endif

  logic [DELAY_MAX:1] start_delay;

  always_ff @(posedge clk) begin
    if (rst_schedule) start_delay <= '0;
    else     start_delay <= {start_delay[DELAY_MAX-1:1], win_start};
  end

  // event numbering: parity picks the outer store and seed buffer halves,
  // event3 the inner copy store
  logic       event_next, port_event;
  logic [1:0] event3_next, port_event3;
  logic       port_bank;

  always_ff @(posedge clk) begin
    if (rst_schedule) begin
      event_next  <= 1'b0;
      event3_next <= '0;
      port_event  <= 1'b0;
      port_event3 <= '0;
      port_bank   <= 1'b0;
    end else if (win_start) begin
      event_next  <= !event_next;
      event3_next <= event3_next == 2'd2 ? 2'd0 : event3_next + 2'd1;
      port_event  <= event_next;
      port_event3 <= event3_next;
      port_bank   <= win_bank;
    end
  end

  // crossbar ports
  logic [BUSES-1:0] arrive_inner, arrive_outer;

  for (genvar q = 0; q < BUSES; q++) begin : g_arrive
    assign arrive_inner[q] = bc_valid[q] && bc_port[2*q];
    assign arrive_outer[q] = bc_valid[q] && bc_port[2*q+1];
  end

  logic              inner_take, outer_take;
  logic [COPY_W-1:0] inner_copy, outer_copy;
  logic [COPY_W-1:0] inner_next, outer_next;
  logic [4:0]        inner_index, outer_index;
  logic              inner_close, outer_close;
  logic [5:0]        inner_count, outer_count;
  logic              inner_trunc, outer_trunc;

  engine_port u_inner_port (
    .clk, .rst(rst_inner), .win_start, .win_live,
    .arrive_valid  (arrive_inner),
    .arrive_copy   (bc_copy),
    .take_valid    (inner_take),
    .take_copy     (inner_copy),
    .take_next     (inner_next),
    .take_index    (inner_index),
    .close         (inner_close),
    .close_count   (inner_count),
    .close_trunc   (inner_trunc),
    .inc_accepted  (inc_inner_accepted),
    .inc_truncated (inc_inner_truncated)
  );

  engine_port u_outer_port (
    .clk, .rst(rst_outer), .win_start, .win_live,
    .arrive_valid  (arrive_outer),
    .arrive_copy   (bc_copy),
    .take_valid    (outer_take),
    .take_copy     (outer_copy),
    .take_next     (outer_next),
    .take_index    (outer_index),
    .close         (outer_close),
    .close_count   (outer_count),
    .close_trunc   (outer_trunc),
    .inc_accepted  (inc_outer_accepted),
    .inc_truncated (inc_outer_truncated)
  );

  // table writes
  logic tw_window, tw_invdr, tw_cuts;

  assign tw_window = tw_valid && tw_sel && tw_table == 2'd0 && tw_index[9:7] == '0;
  assign tw_invdr  = tw_valid && tw_sel && tw_table == 2'd1 && tw_index[9:7] == '0;
  assign tw_cuts   = tw_valid && tw_sel && tw_table == 2'd2 && tw_index[9:2] == '0;

  // pair window table, bank in the top address bit
  // shadow-bank writes never meet active-bank lookups
  (* no_rw_check *) logic [15:0] window_mem [256];
  logic [7:0]  window_read;
  logic [15:0] window_out;

  initial begin
    $readmemh(WINDOW_FILE, window_mem, 0, 127);
    $readmemh(WINDOW_FILE, window_mem, 128, 255);
  end

  always_ff @(posedge clk) begin
    if (tw_window) window_mem[{tw_bank, tw_index[6:0]}] <= tw_data[15:0];
    window_out <= window_mem[window_read];
  end

  // cut table, entry 4*bank + n
  logic [31:0] cut_mem [8];
  logic [95:0] cuts;

  initial begin
    $readmemh(CUTS_FILE, cut_mem, 0, 3);
    $readmemh(CUTS_FILE, cut_mem, 4, 7);
  end

  always_ff @(posedge clk) begin
    if (tw_cuts) cut_mem[{tw_bank, tw_index[1:0]}] <= tw_data;
  end

  for (genvar n = 0; n < 8; n++) begin : g_cuts
    assign cuts[12*n +: 12] = cut_mem[n][11:0];
  end

  // Inner copies: window lookup once, from the copy the port is about to
  // take, so the entry is out in the cycle of take_valid (W+2 to W+32).
  // The block RAM's clock to out is 5 ns and the entry fans out to every
  // store register, so it passes a register of its own first and is stored a
  // cycle after take_valid.
  copy_t       inner_fields, inner_coming;
  logic [15:0] window_word;
  logic        store_take, store_close;

  assign inner_fields = copy_t'(inner_copy);
  assign inner_coming = copy_t'(inner_next);
  assign window_read  = {port_bank, inner_coming.region, inner_coming.bend};

  always_ff @(posedge clk) begin
    window_word <= window_out;
    store_take  <= inner_take && !rst_store;
    store_close <= inner_close && !rst_store;
  end

  // Pair-test registers. An event's entries are stored in W+3 to W+33 and
  // copied in W+34 to the bank the producer tests against, after its last
  // test of the previous event in that same cycle. One tested bank saves the
  // bank select in front of all 32 tests. An entry that was not stored fails
  // every test, so a test result is exact and the finder can count hits ahead.
  logic [7:0]             store_mask  [STORE_DEPTH];
  logic [3:0]             store_low   [STORE_DEPTH];
  logic [3:0]             store_high  [STORE_DEPTH];
  logic [7:0]             test_mask   [STORE_DEPTH];
  logic [3:0]             test_low    [STORE_DEPTH];
  logic [3:0]             test_high   [STORE_DEPTH];
  logic                   tests_load;

  assign tests_load = start_delay[PRODUCER_START+1];

  // One-hot write slot. It steps with every store and restarts a cycle after
  // the port's close, as the port's store index does a cycle earlier, and
  // spares the index decode.
  logic [STORE_DEPTH-1:0] store_slot;

  always_ff @(posedge clk) begin
    if (rst_store || store_close) store_slot <= STORE_DEPTH'(1);
    else if (store_take)    store_slot <= {store_slot[STORE_DEPTH-2:0], store_slot[STORE_DEPTH-1]};
  end

`ifdef L1TT_SIM
  logic [4:0] store_index;

  always_ff @(posedge clk) begin
    store_index <= inner_index;
    if (!rst_store && store_take && store_slot != STORE_DEPTH'(1) << store_index)
      $error("engine %0d: write slot %h apart from store index %0d", ENGINE, store_slot, store_index);
  end
`endif

  // The region mask is cleared with each copy to the tested bank, so an entry
  // that is not stored again has an empty mask and stands for no inner copy.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (rst_store || tests_load) store_mask[i] <= '0;
      else if (store_take && store_slot[i]) store_mask[i] <= window_word[7:0];
      if (rst_tests[i / 16]) test_mask[i] <= '0;
      else if (tests_load) test_mask[i] <= store_mask[i];
      if (store_take && store_slot[i]) begin
        store_low[i]  <= window_word[11:8];
        store_high[i] <= window_word[15:12];
      end
    end
    if (tests_load) begin
      for (int i = 0; i < STORE_DEPTH; i++) begin
        test_low[i]  <= store_low[i];
        test_high[i] <= store_high[i];
      end
    end
  end

`ifdef L1TT_SIM
  // window table read and write apart
  // The lookup word is used a cycle later, at inner_take, so the check waits
  // for it with the write of the lookup cycle.
  logic       window_clash;
  logic [7:0] window_clash_address;

  always_ff @(posedge clk) begin
    window_clash         <= tw_window && {tw_bank, tw_index[6:0]} == window_read;
    window_clash_address <= window_read;
    if (!rst_store && inner_take && window_clash)
      $error("engine %0d: window table read and write on address %0h", ENGINE, window_clash_address);
  end
`endif

  // Full inner copies are kept for three events, in one block RAM per calculator
  // at 32*event3 + index. Event n+2 writes its first copy in W+66 while the
  // calculators of event n read inner copies until W+71, so two would not do.
  logic        inner_write;
  logic [6:0]  inner_write_address;
  logic [34:0] inner_write_data;

  assign inner_write         = inner_take && !rst_store;
  assign inner_write_address = 7'(32 * port_event3) + 7'(inner_index);
  assign inner_write_data    = {inner_fields.link, inner_fields.slot, inner_fields.phi,
                                inner_fields.r, inner_fields.z};

  // outer store, two events of 32 copies in two EBRs
  // The port writes one event while the finder reads the other.
  (* ram_style = "block", no_rw_check *) logic [COPY_W-1:0] outer_mem [64];
  logic [5:0]        outer_read;
  logic [COPY_W-1:0] outer_out;

  always_ff @(posedge clk) begin
    if (outer_take) outer_mem[{port_event, outer_index}] <= outer_copy;
    outer_out <= outer_mem[outer_read];
  end

  // event context for the producer: numbering and counts from W+33
  logic       prod_parity, prod_bank, prod_copy_trunc;
  logic [1:0] prod_event3;
  logic [5:0] prod_outers;

  always_ff @(posedge clk) begin
    if (rst_store) begin
      prod_outers <= '0;
    end else begin
      if (start_delay[PRODUCER_START-1]) begin
        prod_parity <= port_event;
        prod_event3 <= port_event3;
        prod_bank   <= port_bank;
      end
      if (start_delay[32]) prod_outers <= outer_count;
    end
    if (start_delay[33]) prod_copy_trunc <= inner_trunc || outer_trunc;
  end

  // Outer copies are read, tested and counted ahead of the step machine into
  // a ring of eight. The producer starts in W+33, which is safe because outer
  // copy k is in the EBR by W+17+k, and runs at most eight copies ahead of the
  // finder. Each load copies the following entry into a head register, so the
  // ring read stays off the finder's step loop.
  logic [5:0]             issue;
  logic                   issue_valid;
  logic [5:0]             next;
  logic                   read_valid;
  logic [5:0]             read_index;
  logic                   test_valid;
  logic [5:0]             test_index;
  copy_t                  test_outer;
  logic [STORE_DEPTH-1:0] test_hits;
  logic                   count_valid;
  logic [5:0]             count_index;
  logic [STORE_DEPTH-1:0] count_hits;
  logic [34:0]            count_outer;

  assign issue_valid = !issue[5] && 7'(issue) < 7'(next) + 7'd8;
  assign outer_read  = {prod_parity, issue[4:0]};

`ifdef L1TT_SIM
  // outer store read and write apart
  always_ff @(posedge clk) begin
    if (issue_valid && outer_take && {port_event, outer_index} == outer_read)
      $error("engine %0d: outer store read and write on address %0h", ENGINE, outer_read);
  end
`endif

  // pair test of one outer copy against every inner copy
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_test
    assign test_hits[i] = test_mask[i][test_outer.region]
                          && $signed(test_outer.bend) >= $signed(test_low[i])
                          && $signed(test_outer.bend) <= $signed(test_high[i]);
  end

  always_ff @(posedge clk) begin
    if (rst_store) begin
      issue <= 6'd32;
    end else if (start_delay[PRODUCER_START-1]) begin
      issue <= '0;
    end else if (issue_valid) begin
      issue <= issue + 6'd1;
    end
    read_valid  <= issue_valid && !rst_store;
    read_index  <= outer_read;
    test_valid  <= read_valid && !rst_store;
    test_index  <= read_index;
    test_outer  <= copy_t'(outer_out);
    count_valid <= test_valid && !rst_store;
    count_index <= test_index;
    count_hits  <= test_hits;
    count_outer <= {test_outer.link, test_outer.slot, test_outer.phi, test_outer.r, test_outer.z};
  end

  // The hit count is registered before it goes into the ring, because the
  // ring's block RAM sits in the EBR row away from the pair tests. The ring's
  // count entry is written a cycle after its hits and outer copy.
  logic [5:0] hit_count;
  logic       rank_valid;
  logic [5:0] rank_index;
  logic [5:0] rank_count;

  assign hit_count = 6'($countones(count_hits));

  always_ff @(posedge clk) begin
    rank_valid <= count_valid && !rst_store;
    rank_index <= count_index;
    rank_count <= hit_count;
  end

  // The ring holds 16 entries for eight copies, for each event parity, and
  // sits in block RAM, read into the head registers with the load as read
  // enable. The parity in the top address bit keeps the first writes of an
  // event off the entries that the finder of the event before still loads in
  // its last steps. Within an event a copy that is loaded was written at least
  // one cycle earlier, which the ring_tag assertions check. So a read never
  // meets a write on one address, and no_rw_check spares the collision logic.
  (* syn_ramstyle = "block_ram", no_rw_check *) logic [STORE_DEPTH-1:0] ring_hits  [32];
  (* syn_ramstyle = "block_ram", no_rw_check *) logic [5:0]             ring_count [32];
  (* syn_ramstyle = "block_ram", no_rw_check *) logic [34:0]            ring_outer [32];
  logic [4:0] count_address, rank_address;

  assign count_address = {count_index[5], count_index[3:0]};
  assign rank_address  = {rank_index[5], rank_index[3:0]};

  always_ff @(posedge clk) begin
    if (count_valid) begin
      ring_hits[count_address]  <= count_hits;
      ring_outer[count_address] <= count_outer;
    end
    if (rank_valid) ring_count[rank_address] <= rank_count;
  end

  // pair finder step machine
  logic                   finder_active;
  logic [4:0]             finder_step;
  logic [STORE_DEPTH-1:0] hits;
  logic [5:0]             remaining;
  logic [STORE_DEPTH-1:0] head_hits;
  logic [5:0]             head_count;
  logic [34:0]            head_outer;
  logic [34:0]            current;
  logic [5:0]             finder_outers;
  logic                   finder_bank, finder_copy_trunc;
  logic                   finder_event;
  logic [1:0]             finder_event3;

  // The two lowest hits come off with x & (x - 1) twice. The two carry chains
  // in series are the finder's longest path, but they cost a tenth of the
  // area of a prefix count. The load decision comes from the exact count of
  // hits left (remaining), so it stays off the chains.
  logic [STORE_DEPTH-1:0] hits_less, rest, rest_less;

  assign hits_less = hits - STORE_DEPTH'(1);
  assign rest      = hits & hits_less;
  assign rest_less = rest - STORE_DEPTH'(1);

  logic [STORE_DEPTH-1:0] first_hit, second_hit, hits_two;
  logic                   load;
  logic                   finder_last;
  logic [5:0]             following;
  logic [4:0]             ring_read;
  logic [5:0]             remaining_after;

  assign first_hit  = hits & ~hits_less;
  assign second_hit = rest & ~rest_less;
  assign hits_two   = rest & rest_less;

  assign load            = finder_active && remaining <= 6'd2 && next < finder_outers;
  assign finder_last     = finder_active && finder_step == 5'd31;
  assign following       = next + 6'd1;
  assign ring_read       = start_delay[FINDER_START-1] ? {prod_parity, 4'd0} : {finder_event, following[3:0]};
  assign remaining_after = load ? head_count : remaining > 6'd2 ? remaining - 6'd2 : 6'd0;

  always_ff @(posedge clk) begin
    if (rst_finder) begin
      finder_active <= 1'b0;
      finder_step   <= '0;
      finder_outers <= '0;
      hits          <= '0;
      remaining     <= '0;
      next          <= '0;
    end else begin
      if (start_delay[FINDER_START-1]) begin
        finder_active     <= 1'b1;
        finder_step       <= '0;
        finder_outers     <= prod_outers;
        finder_bank       <= prod_bank;
        finder_event      <= prod_parity;
        finder_event3     <= prod_event3;
        finder_copy_trunc <= prod_copy_trunc;
      end else if (finder_active) begin
        finder_step <= finder_step + 5'd1;
        if (finder_last) finder_active <= 1'b0;
      end
      if (finder_last) begin
        hits      <= '0;
        remaining <= '0;
        next      <= '0;
      end else if (finder_active) begin
        hits      <= load ? head_hits : hits_two;
        remaining <= remaining_after;
        if (load) next <= following;
      end
    end
    if (start_delay[FINDER_START-1] || load) begin
      head_hits  <= ring_hits[ring_read];
      head_count <= ring_count[ring_read];
      head_outer <= ring_outer[ring_read];
    end
    if (load) current <= head_outer;
  end

`ifdef L1TT_SIM
  logic [4:0] ring_tag [32];
  logic       ring_used;

  // ring reads whose entry goes on into the finder
  assign ring_used = (start_delay[FINDER_START-1] && prod_outers != '0)
                     || (load && !finder_last && following < finder_outers);

  always_ff @(posedge clk) begin
    if (rank_valid) ring_tag[rank_address] <= rank_index[4:0];
    if (!rst_finder && start_delay[FINDER_START-1] && prod_outers != '0 && ring_tag[ring_read] != 5'd0)
      $error("engine %0d: outer copy 0 not ready at the finder start", ENGINE);
    if (!rst_finder && load && !finder_last && following < finder_outers
        && ring_tag[ring_read] != following[4:0])
      $error("engine %0d: outer copy %0d not ready when needed", ENGINE, following);
    if (!rst_finder && ring_used && ((count_valid && count_address == ring_read)
                      || (rank_valid && rank_address == ring_read)))
      $error("engine %0d: ring entry %0h read in the cycle of its write", ENGINE, ring_read);
    if (!rst_finder && finder_active && 32'(remaining) != 32'($countones(hits)))
      $error("engine %0d: %0d hits left but %0d counted", ENGINE, $countones(hits), remaining);
  end
`endif

  // Pairs to the calculators, in two register stages: the lowest two hits as
  // one-hot masks, then their indices.
  logic        drain_valid [2];
  logic [STORE_DEPTH-1:0] drain_hit [2];
  logic [34:0] drain_outer;
  logic        drain_bank;
  logic [1:0]  drain_event3;
  logic [6:0]  drain_inner [2];
  logic        pair_valid [2];
  logic [34:0] pair_outer;
  logic        pair_bank;

  function automatic logic [4:0] encode(input logic [STORE_DEPTH-1:0] onehot);
    encode = '0;
    for (int i = 0; i < STORE_DEPTH; i++) if (onehot[i]) encode = encode | 5'(i);
  endfunction

  // inner copy addresses go to the calculators' block RAMs a cycle ahead
  assign drain_inner[0] = {drain_event3, encode(drain_hit[0])};
  assign drain_inner[1] = {drain_event3, encode(drain_hit[1])};

  always_ff @(posedge clk) begin
    drain_valid[0] <= finder_active && remaining >= 6'd1 && !rst_finder;
    drain_valid[1] <= finder_active && remaining >= 6'd2 && !rst_finder;
    drain_hit[0]   <= first_hit;
    drain_hit[1]   <= second_hit;
    drain_outer    <= current;
    drain_bank     <= finder_bank;
    drain_event3   <= finder_event3;
    pair_valid[0]  <= drain_valid[0] && !rst_finder;
    pair_valid[1]  <= drain_valid[1] && !rst_finder;
    pair_outer     <= drain_outer;
    pair_bank      <= drain_bank;
    if (rst_finder) inc_pairs <= '0;
    else     inc_pairs <= 8'(drain_valid[0]) + 8'(drain_valid[1]);
  end

  // window close: hits left and outer copies never read
  // The last step's hits left, outer copies not loaded and load are taken
  // as they are, and the counts and the flag are formed from them a cycle
  // later, off the load decision and the ring's block RAM. The flag is first
  // used at the hand-over, eight cycles after that.
  logic       event_copy_trunc, event_pair_trunc;
  logic       close_valid;
  logic [5:0] close_pairs, close_outers;
  logic       close_load;
  logic [5:0] untested;

  assign untested = close_outers - 6'(close_load);

  always_ff @(posedge clk) begin
    if (rst_finder) begin
      close_valid         <= 1'b0;
      inc_pairs_truncated <= '0;
      inc_outer_untested  <= '0;
    end else begin
      close_valid         <= finder_last;
      inc_pairs_truncated <= close_valid ? 8'(close_pairs) : '0;
      inc_outer_untested  <= close_valid ? 8'(untested) : '0;
      if (finder_last) begin
        event_copy_trunc <= finder_copy_trunc;
        close_pairs      <= remaining_after;
        close_outers     <= finder_outers - next;
        close_load       <= load;
      end
      if (close_valid) event_pair_trunc <= close_pairs != '0 || untested != '0;
    end
  end

`ifdef L1TT_SIM
  // the flag formed after the close against the last step's own decision
  logic close_check_valid, close_check_flag;

  always_ff @(posedge clk) begin
    close_check_valid <= finder_last && !rst_finder;
    if (finder_last)
      close_check_flag <= remaining_after != '0 || finder_outers - next - 6'(load) != '0;
    if (close_check_valid && !rst_finder && (close_pairs != '0 || untested != '0) != close_check_flag)
      $error("engine %0d: pair truncation flag %0d but the last step gives %0d", ENGINE,
             close_pairs != '0 || untested != '0, close_check_flag);
  end
`endif

`ifdef L1TT_SIM
  // pair indices for the testbench probe, read only from outside
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] pair_inner [2];
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    pair_inner[0] <= drain_inner[0][4:0];
    pair_inner[1] <= drain_inner[1][4:0];
  end
`endif

  // calculators
  logic        seed_pass  [2];
  logic [59:0] seed_word  [2];

  for (genvar c = 0; c < 2; c++) begin : g_calc
    engine_calc #(.ENGINE(ENGINE), .TABLE_DIR(TABLE_DIR)) u_calc (
      .clk, .rst(rst_calc),
      .inner_write   (inner_write),
      .inner_address (inner_write_address),
      .inner_data    (inner_write_data),
      .inner_read    (drain_inner[c]),
      .invdr_write   (tw_invdr),
      .invdr_address ({tw_bank, tw_index[6:0]}),
      .invdr_data    (tw_data[17:0]),
      .cuts          (cuts),
      .pair_valid    (pair_valid[c]),
      .pair_bank     (pair_bank),
      .pair_outer    (pair_outer),
      .seed_pass     (seed_pass[c]),
      .seed_word     (seed_word[c])
    );
  end

  // Seed buffer: even and odd seed indices in two LUT RAMs, so both
  // calculators can write in one cycle. Two events deep, addressed by
  // {event parity, index/2}. Event n writes from W+49 on, after the last read
  // of event n-2 in W+47, its hand-over to the merger being the one of event
  // n-1 then.
  logic [59:0] buffer_even [16];
  logic [59:0] buffer_odd  [16];
  logic [3:0]  fill, fill_next;
  logic        fill_trunc, fill_trunc_next;
  logic        fill_event;
  logic        write0, write1;
  logic [2:0]  row0, row1;
  logic        write_even, write_odd;
  logic [3:0]  address_even, address_odd;
  logic [59:0] data_even, data_odd;

  // The room and parity of the fill are flags of their own, set from
  // fill_next, so each write enable is one LUT of five flops. Decoded from
  // the fill count it took five LUT levels before its 4.8 ns net to the LUT
  // RAM write enables (run 88, seed 5). A register on the writes themselves
  // kept the static placer's legaliser busy for over 50 minutes (run 91).
  logic fill_room1, fill_room2, fill_odd;

  assign row0 = fill[3:1];
  assign row1 = fill[3:1] + 3'(fill_odd && seed_pass[0]);
  assign write0 = seed_pass[0] && fill_room1;
  assign write1 = seed_pass[1] && (seed_pass[0] ? fill_room2 : fill_room1);

  assign write_even   = (write0 && !fill_odd) || (write1 && (fill_odd == seed_pass[0]));
  assign write_odd    = (write0 && fill_odd) || (write1 && (fill_odd != seed_pass[0]));
  assign address_even = {fill_event, (write0 && !fill_odd) ? row0 : row1};
  assign address_odd  = {fill_event, (write0 && fill_odd) ? row0 : row1};
  assign data_even    = (write0 && !fill_odd) ? seed_word[0] : seed_word[1];
  assign data_odd     = (write0 && fill_odd) ? seed_word[0] : seed_word[1];

  assign fill_next       = fill + 4'(write0) + 4'(write1);
  assign fill_trunc_next = fill_trunc || (seed_pass[0] && !write0) || (seed_pass[1] && !write1);

  always_ff @(posedge clk) begin
    if (write_even) buffer_even[address_even] <= data_even;
    if (write_odd)  buffer_odd[address_odd]   <= data_odd;
  end

  // The fill of event n restarts in W+47, the same cycle in which event n-1
  // is handed over with the seeds of that cycle, and its first seed can arrive
  // in W+49.
  always_ff @(posedge clk) begin
    if (rst_seeds) begin
      fill                <= '0;
      fill_room1          <= 1'b1;
      fill_room2          <= 1'b1;
      fill_odd            <= 1'b0;
      fill_trunc          <= 1'b0;
      fill_event          <= '0;
      inc_seeds           <= '0;
      inc_seeds_truncated <= '0;
    end else begin
      if (start_delay[SEED_OPEN]) begin
        fill       <= '0;
        fill_room1 <= 1'b1;
        fill_room2 <= 1'b1;
        fill_odd   <= 1'b0;
        fill_trunc <= 1'b0;
        fill_event <= finder_event;
      end else begin
        fill       <= fill_next;
        fill_room1 <= fill_next < 4'(SEED_BUFFER);
        fill_room2 <= fill_next < 4'(SEED_BUFFER - 1);
        fill_odd   <= fill_next[0];
        fill_trunc <= fill_trunc_next;
      end
      inc_seeds           <= 8'(write0) + 8'(write1);
      inc_seeds_truncated <= 8'(seed_pass[0] && !write0) + 8'(seed_pass[1] && !write1);
    end
  end

`ifdef L1TT_SIM
  // checked from the first reset on, before which the flops hold nothing
  /* verilator lint_off PROCASSINIT */
  logic fill_reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst_seeds) fill_reset_seen <= 1'b1;
    if (fill_reset_seen && !rst_seeds && (fill_room1 != (fill < 4'(SEED_BUFFER)) || fill_room2 != (fill < 4'(SEED_BUFFER - 1))
                 || fill_odd != fill[0]))
      $error("engine %0d: fill flags apart from the fill count %0d", ENGINE, fill);
  end
`endif

  // Hand over to the merger. The count and flag take the seeds of the
  // hand-over cycle itself, which is when the last seed of the event arrives.
  logic       served_event;

  always_ff @(posedge clk) begin
    if (rst_seeds) begin
      seeds_ready  <= 1'b0;
      seed_count   <= '0;
      trunc        <= '0;
      served_event <= 1'b0;
    end else begin
      seeds_ready <= start_delay[DELAY_MAX];
      if (start_delay[DELAY_MAX]) begin
        seed_count   <= fill_next;
        trunc        <= {event_copy_trunc, event_pair_trunc, fill_trunc_next, 1'b0};
        served_event <= fill_event;
      end
    end
  end

  logic [59:0] read_even, read_odd;

  assign read_even = buffer_even[{served_event, seed_index[3:1]}];
  assign read_odd  = buffer_odd[{served_event, seed_index[3:1]}];

  always_ff @(posedge clk) begin
    if (rst_seeds || seed_index >= seed_count) seed_data <= '0;
    else seed_data <= {4'(ENGINE), seed_index[0] ? read_odd : read_even};
  end


  logic unused;
  assign unused = ^{outer_close, inner_count, rank_index[4],
                    outer_next, inner_fields.region, inner_fields.bend, inner_coming.link,
                    inner_coming.slot, inner_coming.phi, inner_coming.r, inner_coming.z};

endmodule
