// Core of the pre-router: host, receive links, timeline, taggers, broadcast,
// engine slices, mergers and transmit links
//
// Every unit runs from the timeline. An event is recorded at its phase 0 (its
// number and whether it is live), and at phase RX_REL_LAT its table bank and
// the six link codes are taken. The record travels with the event by phase,
// into the taggers, the engine windows and the mergers, so a pipeline reset
// only has to clear the live flags to turn every event in flight into an idle
// frame.
module l1tt_core
  import l1tt_pkg::*;
#(
  parameter int    ENGINES   = 13,
  parameter        TABLE_DIR = "rtl/tables"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] rst_unit,     // copies of rst: mergers 0 and 1, spy, host (three), host link registers 0 to 5
  input  logic [1:0]  rst_ahead,    // release of rst one and two cycles early
  input  logic        core_locked,
  input  logic        hram_locked,
  input  logic        bx_clk,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  input  logic [5:0]  rx_clk,
  input  logic [5:0]  rx_rst,
  input  logic [17:0] rx_data,
  output logic [5:0]  rx_reset_req,

  input  logic        tx_sclk,
  input  logic        tx_eclk,
  input  logic        tx_rst,
  output logic        tx_reset_req,
  output logic        tx_align,
  output logic [1:0]  tx_clk,
  output logic [7:0]  tx_data,

  output logic        irq,
  output logic [7:0]  status_led,

  // spy, toward its HyperRAM controller
  input  logic                hram_clk,
  output logic                hram_reset_req,
  input  logic [8:0]          spy_buffer_addr,
  output logic [5:0][35:0]    spy_buffer_data,
  output spy_pkg::spy_down_t  spy_down,
  input  spy_pkg::spy_up_t    spy_up
);

  localparam int GROUP_1     = ENGINES - 6;

  // the counter map has slots for 28 ports and 14 engines
  if (ENGINES > 14) begin : g_engine_limit
    $error("l1tt_core: %0d engines, the counter map holds 14", ENGINES);
  end
  localparam int READY_CYCLE = WIN_START_PHASE + ENGINE_LAT;
  localparam int READY_AGE   = READY_CYCLE / EVENT_CYCLES;

  // host outputs
  logic             timeline_arm;
  logic             timeline_arm_spy;   // the spy's copy, which sits by the spy
  /* verilator lint_off UNUSEDSIGNAL */
  logic             pipe_reset_req;     // for the reset tree's check only
  /* verilator lint_on UNUSEDSIGNAL */
  logic             pipe_reset_ahead;
  logic [6:0]       read_offset;
  logic [5:0][4:0]  arrival_offset;
  logic [5:0][7:0]  source_id;
  logic [3:0]       tx_type;
  logic [7:0]       board_id;
  logic             active_bank;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             commit_busy;      // register bus only
  logic [15:0]      tw_engine_sel;    // 16 selects for up to 13 engines
  /* verilator lint_on UNUSEDSIGNAL */
  logic             tw_valid;
  logic [5:0]       tw_tagger_sel;
  logic [1:0]       tw_table;
  logic [9:0]       tw_index;
  logic [31:0]      tw_data;
  logic             tw_bank;

  logic [255:0][7:0] cnt_inc;

  // Core-domain resets. The pipeline reset empties the taggers, the broadcast,
  // the engine slices, the merge state and the event live flags, and leaves
  // the timeline, host, counters and tables alone. A link reset holds the
  // core side of one receive link, and the tx reset seen here only answers
  // the host, since the transmitter has its own synchronizer.
  // The reset registers power up asserted, like the synchronizers, so the
  // pipeline never runs on its power-up state before the first reset.
  /* verilator lint_off PROCASSINIT */
  logic       pipe_rst    = 1'b1;
  logic [5:0] link_rst    = '1;
  logic       tx_rst_core = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic       jump_hold, jump_hold_next;

  // The pipeline reset is a tree of two registers. pipe_rst_src takes the
  // reset terms a cycle ahead, the jump hold from its next value and the
  // register-bus request from the host's copy a cycle ahead, and every copy
  // below is a plain register of it, so no copy has logic in front of it.
  // With the terms' OR in front of each copy, synthesis shared one LUT in the
  // host for all of them, and its output took 9.35 to 10.64 ns of routing to
  // the copies in run 85. The core reset enters from the synchronizer two
  // stages early, so the copies, like the link and transmit resets, are
  // released in the same cycle as rst. They assert two cycles after it.
  /* verilator lint_off PROCASSINIT */
  logic pipe_rst_src = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    pipe_rst_src <= rst_ahead[1] || pipe_reset_ahead || jump_hold_next;
    pipe_rst     <= pipe_rst_src;
    link_rst     <= {6{rst_ahead[0]}} | rx_reset_req;
    tx_rst_core  <= rst_ahead[0] || tx_reset_req;
  end

  // Pipeline reset copies for the slot buffers and taggers of each link, the
  // broadcast and each merger, in step with pipe_rst. One flop spanned the die
  // to all of them. Each copy is a register of its own, since synthesis folds
  // equal bits of one register.
  logic [5:0] pipe_rst_link;
  logic [1:0] pipe_rst_merger;
  /* verilator lint_off PROCASSINIT */
  logic       pipe_rst_bcast = 1'b1;
  /* verilator lint_on PROCASSINIT */

  for (genvar n = 0; n < 6; n++) begin : g_link_reset
    /* verilator lint_off PROCASSINIT */
    logic pipe_rst_copy = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) pipe_rst_copy <= pipe_rst_src;

    assign pipe_rst_link[n] = pipe_rst_copy;
  end

  for (genvar m = 0; m < 2; m++) begin : g_merger_reset
    /* verilator lint_off PROCASSINIT */
    logic pipe_rst_copy = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) pipe_rst_copy <= pipe_rst_src;

    assign pipe_rst_merger[m] = pipe_rst_copy;
  end

  // The broadcast copy asserts a cycle early in a core reset, which can be
  // as short as two cycles here, so that its cleared copies reach the ports
  // while they still write word 0 of their queues.
  always_ff @(posedge clk) pipe_rst_bcast <= pipe_rst_src || rst_ahead[1];

`ifdef L1TT_SIM
  // The copies hold the early core reset of two cycles back, or the request
  // or jump hold of one cycle back, and they are released with rst itself.
  logic [1:0] ahead_seen;
  logic       rst_seen;
  logic       request_seen, hold_seen;
  int         pipe_check_cycles = 0;

  always_ff @(posedge clk) begin
    ahead_seen   <= {ahead_seen[0], rst_ahead[1]};
    rst_seen     <= rst;
    request_seen <= pipe_reset_req;
    hold_seen    <= jump_hold;
    if (pipe_check_cycles < 3) pipe_check_cycles <= pipe_check_cycles + 1;
    else begin
      if (pipe_rst != (ahead_seen[1] || request_seen || hold_seen))
        $error("core: pipeline reset %0b apart from its terms (early rst %0b, request %0b, jump hold %0b)",
               pipe_rst, ahead_seen[1], request_seen, hold_seen);
      if (rst_seen && !rst && (pipe_rst != (request_seen || hold_seen) || link_rst != rx_reset_req_seen || tx_rst_core != tx_reset_req_seen))
        $error("core: pipeline, link or transmit reset released apart from the core reset");
    end
  end

  logic [5:0] rx_reset_req_seen;
  logic       tx_reset_req_seen;

  always_ff @(posedge clk) begin
    rx_reset_req_seen <= rx_reset_req;
    tx_reset_req_seen <= tx_reset_req;
  end
`endif

  // status from other domains
  (* async_reg = "true" *) logic [1:0] locked_sync;
  logic pll_locked, tx_phase_found;

  always_ff @(posedge clk) locked_sync <= {locked_sync[0], core_locked};

  (* async_reg = "true" *) logic [1:0] hram_locked_sync;
  logic hram_locked_core;

  always_ff @(posedge clk) hram_locked_sync <= {hram_locked_sync[0], hram_locked};

  assign hram_locked_core = hram_locked_sync[1];

  assign pll_locked = locked_sync[1];

  // timeline
  logic [5:0]        locked;
  logic [5:0]        frame_good;
  logic [5:0][11:0]  frame_event;

  // reference phase
  // A toggle on the 40 MHz PLL output marks every reference edge. The falling
  // core edge samples it 6.25 ns away from its own edges, so bx_mark is high
  // in the core cycle before each reference edge whatever the skew between
  // the two clock trees, up to 6 ns.
  /* verilator lint_off PROCASSINIT */
  logic       bx_toggle = 1'b0;   // power-up value, the toggle needs no reset
  /* verilator lint_on PROCASSINIT */
  logic       bx_sample;
  logic [1:0] bx_seen;
  logic       bx_mark;

  always_ff @(posedge bx_clk) bx_toggle <= !bx_toggle;
  always_ff @(negedge clk)    bx_sample <= bx_toggle;
  always_ff @(posedge clk)    bx_seen   <= {bx_seen[0], bx_sample};
  assign bx_mark = bx_seen[0] != bx_seen[1];

  timeline_t tl_lead;

  timeline u_timeline (
    .clk, .rst, .bx_mark,
    .arm(timeline_arm),
    .read_offset, .arrival_offset,
    .locked, .frame_good, .frame_event,
    .tl_lead
  );

  // timeline copies
  // One register per region gives the next cycle's word, and every unit
  // copies it once more for the current one, so no schedule decode reads a
  // flop on the far side of the die. The regions are the links and taggers
  // of each side, the spy, the transmit side, the host and the core's own
  // records.
  localparam int REGION_LEFT  = 0;
  localparam int REGION_RIGHT = 1;
  localparam int REGION_SPY   = 2;
  localparam int REGION_TX    = 3;
  localparam int REGION_HOST  = 4;
  localparam int REGION_CORE  = 5;

  timeline_t [5:0] tl_region;
  /* verilator lint_off UNUSEDSIGNAL */
  timeline_t       tl_core;       // armed unused
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    for (int r = 0; r < 6; r++) tl_region[r] <= tl_lead;
    tl_core <= tl_region[REGION_CORE];
  end

  logic [11:0] tl_event;
  logic [4:0]  tl_phase;
  logic        is_set;

  assign tl_event = tl_core.event_number;
  assign tl_phase = tl_core.phase;
  assign is_set   = tl_core.is_set;

  // The pipeline stays in reset from a timeline-set command until the first
  // phase 0 after the timeline is loaded. Otherwise an event released just
  // before the load is released again just after it, and the two runs of it
  // overlap in the ports and the frame buffer. The copies show the old is_set
  // for TIMELINE_LEAD cycles after the command, which must not end the hold.
  logic [TIMELINE_LEAD-1:0] arm_seen;

  always_ff @(posedge clk) begin
    arm_seen <= {arm_seen[TIMELINE_LEAD-2:0], timeline_arm};
    jump_hold <= jump_hold_next;
  end

  always_comb begin
    if (rst)                                               jump_hold_next = 1'b0;
    else if (timeline_arm)                                 jump_hold_next = 1'b1;
    else if (is_set && tl_phase == 5'd0 && arm_seen == '0) jump_hold_next = 1'b0;
    else                                                   jump_hold_next = jump_hold;
  end

  // receive links
  logic [5:0]             rel_start;
  logic [5:0][1:0]        rel_status;
  logic [5:0]             rel_valid;
  logic [5:0][35:0]       rel_stub;
  logic [5:0][3:0]        rel_slot;
  logic [5:0]             next_start;
  logic [5:0][1:0]        next_status;
  logic [5:0][31:0]       link_status_reg;
  logic [5:0][6:0]        link_inc;
  logic [5:0][1:0][31:0]  link_train_reg;
  logic [5:0][31:0]       link_train_ctrl;

  for (genvar n = 0; n < LINKS; n++) begin : g_link
    rx_link u_link (
      .rx_clk(rx_clk[n]), .rx_rst(rx_rst[n]), .rx_pair(rx_data[3*n +: 3]),
      .clk, .rst(link_rst[n]),
      .tl_next(tl_region[n < LINKS / 2 ? REGION_LEFT : REGION_RIGHT]),
      .source_id(source_id[n]),
      .frame_good(frame_good[n]), .frame_event(frame_event[n]),
      .rel_start(rel_start[n]), .rel_status(rel_status[n]),
      .rel_valid(rel_valid[n]), .rel_stub(rel_stub[n]), .rel_slot(rel_slot[n]),
      .next_start(next_start[n]), .next_status(next_status[n]),
      .locked(locked[n]), .status_reg(link_status_reg[n]),
      .train_reg(link_train_reg[n]), .train_ctrl(link_train_ctrl[n]),
      .inc_frames(link_inc[n][0]), .inc_crc_err(link_inc[n][1]),
      .inc_lock_loss(link_inc[n][2]), .inc_align_err(link_inc[n][3]),
      .inc_test_err(link_inc[n][4]), .inc_stub(link_inc[n][5]),
      .inc_event_data(link_inc[n][6])
    );
  end

  // event records, four events in flight
  logic [3:0]        rec_live;
  logic [3:0][11:0]  rec_event;
  logic [3:0]        rec_bank;
  logic [3:0][11:0]  rec_status;
  logic [11:0]       link_codes;
  logic [11:0]       release_codes;
  logic [1:0]        current;

  assign current = tl_event[1:0];

  for (genvar n = 0; n < LINKS; n++) begin : g_code
    assign release_codes[2*n +: 2] = rel_start[n] ? rel_status[n] : LINK_ACQUIRING;
  end

  // A link whose core side is in reset gives no rel_start, so its code reads
  // acquiring, as the status code table has it for a link that is not locked.
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_live   <= '0;
      rec_event  <= '0;
      rec_bank   <= '0;
      rec_status <= '0;
      link_codes <= {6{LINK_ACQUIRING}};
    end else begin
      if (tl_phase == 5'd0) begin
        rec_event[current] <= tl_event;
        rec_live[current]  <= is_set && !pipe_rst;
      end
      if (tl_phase == 5'(RX_REL_LAT)) begin
        rec_bank[current]   <= active_bank;
        rec_status[current] <= release_codes;
        link_codes          <= release_codes;
      end
      if (pipe_rst) rec_live <= '0;
    end
  end

  // Live flag and bank of the current event, a cycle late. The slot buffers
  // take them at the release of slot 0 and the slices at the window start,
  // each into flops of their own, so the record select drives only these two.
  logic record_live, record_bank;

  always_ff @(posedge clk) begin
    record_live <= rec_live[current] && !pipe_rst;
    record_bank <= rec_bank[current];
  end

  // Table write bus tree
  // The host's bus goes to one register per engine row and per side of
  // taggers, and from there to a register next to each unit. A single stage
  // from the host took up to 15 ns of routing to the far engines. Writes go to
  // the shadow bank and a commit is a register access of its own, so a write
  // reaching the tables two cycles later meets nothing new.
  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [9:0]  index;
    logic [31:0] data;
    logic        bank;
  } table_write_t;

  localparam int ENGINE_ROWS = (ENGINES + 3) / 4;

  table_write_t                       tw_bus;
  table_write_t [ENGINE_ROWS-1:0]     tw_row;
  logic [ENGINE_ROWS-1:0][3:0]        tw_row_sel;
  table_write_t [1:0]                 tw_side;
  logic [1:0][2:0]                    tw_side_sel;

  assign tw_bus = {tw_valid, tw_table, tw_index, tw_data, tw_bank};

  always_ff @(posedge clk) begin
    for (int r = 0; r < ENGINE_ROWS; r++) begin
      tw_row[r]     <= tw_bus;
      tw_row_sel[r] <= tw_engine_sel[4*r +: 4];
    end
    for (int side = 0; side < 2; side++) begin
      tw_side[side]     <= tw_bus;
      tw_side_sel[side] <= tw_tagger_sel[3*side +: 3];
    end
  end

  // taggers, each behind its slot buffer
  logic [5:0]                   tag_valid;
  logic [5:0][COPY_W-1:0]       tag_copy;
  logic [5:0][PORT_MASK_W-1:0]  tag_mask;

  for (genvar t = 0; t < LINKS; t++) begin : g_tagger
    logic              feed_valid;
    logic [STUB_W-1:0] feed_stub;
    logic [3:0]        feed_slot;
    logic              feed_bank;

    slot_buffer #(.ODD(t % 2)) u_slots (
      .clk, .rst(pipe_rst_link[t]),
      .phase_next(tl_region[t < LINKS / 2 ? REGION_LEFT : REGION_RIGHT].phase),
      .event_live(record_live), .event_bank(active_bank),
      .rel_valid(rel_valid[t]), .rel_stub(rel_stub[t]), .rel_slot(rel_slot[t]),
      .out_valid(feed_valid), .out_stub(feed_stub), .out_slot(feed_slot), .out_bank(feed_bank)
    );

    // table write bus, the side's register then the unit's
    // The tables have no reset, so the strobe powers up low. The core reset
    // clears it only from the first edge, which would write the table with
    // the power-up state of the bus.
    /* verilator lint_off PROCASSINIT */
    logic        table_valid = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic        table_sel, table_bank;
    logic [1:0]  table_kind;
    logic [9:0]  table_index;
    logic [31:0] table_data;

    always_ff @(posedge clk) begin
      table_valid <= tw_side[t / 3].valid && !rst;
      table_sel   <= tw_side_sel[t / 3][t % 3];
      table_kind  <= tw_side[t / 3].kind;
      table_index <= tw_side[t / 3].index;
      table_data  <= tw_side[t / 3].data;
      table_bank  <= tw_side[t / 3].bank;
    end

    tagger #(
      .LINK(t), .TABLE_DIR(TABLE_DIR)
    ) u_tagger (
      .clk, .rst(pipe_rst_link[t]),
      .in_valid(feed_valid), .in_stub(feed_stub), .in_slot(feed_slot), .in_bank(feed_bank),
      .tw_valid(table_valid), .tw_sel(table_sel), .tw_table(table_kind), .tw_index(table_index),
      .tw_data(table_data), .tw_bank(table_bank),
      .out_valid(tag_valid[t]), .out_copy(tag_copy[t]), .out_mask(tag_mask[t])
    );
  end

  // broadcast
  logic [ENGINES-1:0][BUSES-1:0]              bc_valid;
  logic [ENGINES-1:0][BUSES-1:0][COPY_W-1:0]  bc_copy;
  logic [ENGINES-1:0][BUSES-1:0][1:0]         bc_port;

  l1tt_bcast #(.ENGINES(ENGINES)) u_bcast (
    .clk, .rst(pipe_rst_bcast),
    .in_valid(tag_valid), .in_copy(tag_copy), .in_mask(tag_mask),
    .bc_valid, .bc_copy, .bc_port
  );

  // engine slices
  logic [ENGINES-1:0]              seeds_ready;
  logic [ENGINES-1:0][3:0]         seed_count;
  logic [ENGINES-1:0][3:0]         trunc;
  logic [ENGINES-1:0][3:0]         seed_index;
  logic [ENGINES-1:0][SEED_W-1:0]  seed_data;
  logic [ENGINES-1:0][8:0][7:0]    engine_inc;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    // Each slice takes copies of the pipeline reset of its own, in step with
    // pipe_rst: one flop driving the 3,000 reset pins of all twelve slices
    // spanned the die, and one per slice spanned the slice. Each copy is a
    // register of its own, since synthesis folds equal bits of one register.
    logic [SLICE_RESETS-1:0] slice_rst;

    for (genvar k = 0; k < SLICE_RESETS; k++) begin : g_slice_reset
      /* verilator lint_off PROCASSINIT */
      logic copy = 1'b1;
      /* verilator lint_on PROCASSINIT */

      always_ff @(posedge clk) copy <= pipe_rst_src;

      assign slice_rst[k] = copy;
    end

    // Window flags, one copy per slice for the same reason. A single win_live
    // flop took 12.8 ns of routing to engine 9 in a ten-engine run. They reset
    // from the slice's schedule copy, because pipe_rst has the same input and
    // is merged into one of the kept copies, which then reached every slice.
    logic win_start, win_bank, win_live;

    always_ff @(posedge clk) begin
      if (slice_rst[0]) begin
        win_start <= 1'b0;
        win_bank  <= 1'b0;
        win_live  <= 1'b0;
      end else begin
        win_start <= tl_phase == 5'(WIN_START_PHASE - 1);
        win_bank  <= record_bank;
        win_live  <= record_live;
      end
    end

    // table write bus, the row's register then the unit's
    // The tables have no reset, so the strobe powers up low. The core reset
    // clears it only from the first edge, which would write the table with
    // the power-up state of the bus.
    /* verilator lint_off PROCASSINIT */
    logic        table_valid = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic        table_sel, table_bank;
    logic [1:0]  table_kind;
    logic [9:0]  table_index;
    logic [31:0] table_data;

    always_ff @(posedge clk) begin
      table_valid <= tw_row[e / 4].valid && !rst;
      table_sel   <= tw_row_sel[e / 4][e % 4];
      table_kind  <= tw_row[e / 4].kind;
      table_index <= tw_row[e / 4].index;
      table_data  <= tw_row[e / 4].data;
      table_bank  <= tw_row[e / 4].bank;
    end

    engine_slice #(
      .ENGINE(e), .TABLE_DIR(TABLE_DIR)
    ) u_engine (
      .clk, .rst(slice_rst),
      .bc_valid(bc_valid[e]), .bc_copy(bc_copy[e]), .bc_port(bc_port[e]),
      .win_start, .win_bank, .win_live,
      .tw_valid(table_valid), .tw_sel(table_sel), .tw_table(table_kind), .tw_index(table_index),
      .tw_data(table_data), .tw_bank(table_bank),
      .seeds_ready(seeds_ready[e]), .seed_count(seed_count[e]), .trunc(trunc[e]),
      .seed_index(seed_index[e]), .seed_data(seed_data[e]),
      .inc_inner_accepted(engine_inc[e][0]), .inc_inner_truncated(engine_inc[e][1]),
      .inc_outer_accepted(engine_inc[e][2]), .inc_outer_truncated(engine_inc[e][3]),
      .inc_pairs(engine_inc[e][4]), .inc_pairs_truncated(engine_inc[e][5]),
      .inc_outer_untested(engine_inc[e][6]),
      .inc_seeds(engine_inc[e][7]), .inc_seeds_truncated(engine_inc[e][8])
    );
  end

  // record of the event whose seeds are ready
  // The selection is registered for the mergers, which sit by the transmit
  // pins far from the records. The flops hold in cycle T what the records give
  // for the ready event in cycle T, whenever tl_event did not change from T-1
  // to T: the event's record was written two events earlier, and only a
  // pipeline or core reset in T-1 can still clear it, so both are applied here.
  // The mergers sample it only at READY_PHASE with pipe_rst low, and a timeline
  // load or core reset holds pipe_rst until the next phase 0, so that cycle
  // always follows a cycle of the same event.
  logic [11:0] ready_event;
  logic [1:0]  ready_slot;
  logic        ready_live;
  logic        ready_bank;
  logic [11:0] ready_status;

  assign ready_event = tl_event - 12'(READY_AGE);
  assign ready_slot  = ready_event[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_live   <= 1'b0;
      ready_bank   <= 1'b0;
      ready_status <= '0;
    end else begin
      ready_live   <= rec_live[ready_slot] && rec_event[ready_slot] == ready_event && !pipe_rst;
      ready_bank   <= rec_bank[ready_slot];
      ready_status <= rec_status[ready_slot];
    end
  end

`ifdef L1TT_SIM
  // registered record against the records
  logic [11:0] previous_event;
  logic        previous_valid = 1'b0;

  always_ff @(posedge clk) begin
    previous_event <= tl_event;
    previous_valid <= 1'b1;
    if (previous_valid && tl_event == previous_event
        && ready_live != (rec_live[ready_slot] && rec_event[ready_slot] == ready_event))
      $error("registered ready_live %b differs from the record of event %0d", ready_live, ready_event);
    if (previous_valid && tl_event == previous_event
        && (ready_bank != rec_bank[ready_slot] || ready_status != rec_status[ready_slot]))
      $error("registered bank or status differs from the record of event %0d", ready_event);
  end
`endif

  // mergers and transmit links
  logic [1:0]        start_toggle;
  logic [1:0][1:0]   start_bank;
  logic [1:0]        start_idle;
  logic [1:0][63:0]  start_header;
  logic [1:0][5:0]   rd_addr;
  logic [1:0][63:0]  rd_data;
  logic [1:0][7:0]   merger_sent, merger_truncated;
  logic [1:0]        frame_write;
  logic [1:0][5:0]   frame_addr;
  logic [1:0][63:0]  frame_data;

  // own timeline copies of the mergers, the spy and the host
  timeline_t [1:0] tl_merger;
  timeline_t       tl_host;
  /* verilator lint_off UNUSEDSIGNAL */
  timeline_t       tl_spy;        // armed and is_set unused
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    tl_merger[0] <= tl_region[REGION_TX];
    tl_merger[1] <= tl_region[REGION_TX];
    tl_spy       <= tl_region[REGION_SPY];
    tl_host      <= tl_region[REGION_HOST];
  end

  l1tt_merger #(.LINK(0), .GROUP(6)) u_merger_0 (
    .clk, .rst(rst_unit[0]), .pipe_rst(pipe_rst_merger[0]),
    .tl_event(tl_merger[0].event_number), .tl_phase(tl_merger[0].phase), .phase_next(tl_region[REGION_TX].phase),
    .event_live(ready_live), .event_bank(ready_bank), .event_status(ready_status),
    .tx_type(tx_type[1:0]), .board_id,
    .seeds_ready(seeds_ready[5:0]), .seed_count(seed_count[5:0]), .trunc(trunc[5:0]),
    .seed_index(seed_index[5:0]), .seed_data(seed_data[5:0]),
    .inc_sent(merger_sent[0]), .inc_truncated(merger_truncated[0]),
    .start_toggle(start_toggle[0]), .start_bank(start_bank[0]),
    .start_idle(start_idle[0]), .start_header(start_header[0]),
    .rd_clk(tx_sclk), .rd_addr(rd_addr[0]), .rd_data(rd_data[0]),
    .tap_write(frame_write[0]), .tap_addr(frame_addr[0]), .tap_data(frame_data[0])
  );

  l1tt_merger #(.LINK(1), .GROUP(GROUP_1)) u_merger_1 (
    .clk, .rst(rst_unit[1]), .pipe_rst(pipe_rst_merger[1]),
    .tl_event(tl_merger[1].event_number), .tl_phase(tl_merger[1].phase), .phase_next(tl_region[REGION_TX].phase),
    .event_live(ready_live), .event_bank(ready_bank), .event_status(ready_status),
    .tx_type(tx_type[3:2]), .board_id,
    .seeds_ready(seeds_ready[ENGINES-1:6]), .seed_count(seed_count[ENGINES-1:6]), .trunc(trunc[ENGINES-1:6]),
    .seed_index(seed_index[ENGINES-1:6]), .seed_data(seed_data[ENGINES-1:6]),
    .inc_sent(merger_sent[1]), .inc_truncated(merger_truncated[1]),
    .start_toggle(start_toggle[1]), .start_bank(start_bank[1]),
    .start_idle(start_idle[1]), .start_header(start_header[1]),
    .rd_clk(tx_sclk), .rd_addr(rd_addr[1]), .rd_data(rd_data[1]),
    .tap_write(frame_write[1]), .tap_addr(frame_addr[1]), .tap_data(frame_data[1])
  );

  // phase parity for the divider check, copied by the transmit pins
  logic phase_odd;

  always_ff @(posedge clk) phase_odd <= tl_region[REGION_TX].phase[0];

  l1tt_tx u_tx (
    .clk, .rst, .phase_odd,
    .tx_sclk, .tx_eclk, .tx_rst, .tx_align, .phase_found(tx_phase_found),
    .start_toggle, .start_bank, .start_idle, .start_header,
    .rd_addr, .rd_data,
    .tx_clk, .tx_data
  );

  // spy, on the host's external port for 0x300000 to 0x3FFFFF
  logic        ext_req, ext_we;
  logic [19:0] ext_addr;
  logic [31:0] ext_wdata;
  logic        ext_ack;
  logic [7:0]  ext_status;
  logic [31:0] ext_rdata;
  logic        hram_not_ready;
  logic        spy_accepted, spy_skipped, spy_excluded, spy_written;
  logic [2:0]  spy_abandoned;
  logic [4:0]  spy_lost;

  // The mergers' idle flags change at phase 31 and the spy reads them in
  // its header at phase 1, so they are registered on the way across the die.
  logic [1:0] spy_start_idle;

  always_ff @(posedge clk) spy_start_idle <= start_idle;

  // The request is registered on its way to the spy, with the address
  // decoded into the register index and whether it names a spy register
  // (0x300000 to 0x300020, word aligned). The host waits for the
  // acknowledge in any case. A start write is decoded here as well, because
  // the spy's start clears its record counters across the unit, and the
  // decode behind the request flops left 5 ns for that net (run 88, seed 2).
  logic        spy_req, spy_we, spy_mapped, spy_start;
  logic [3:0]  spy_index;
  logic [31:0] spy_wdata;
  logic        spy_address;

  assign spy_address = ext_addr[19:6] == '0 && ext_addr[1:0] == 2'b00 && ext_addr[5:2] <= 4'd8;

  always_ff @(posedge clk) begin
    spy_req    <= ext_req && !rst;
    spy_we     <= ext_we;
    spy_mapped <= spy_address;
    spy_start  <= ext_req && !rst && ext_we && spy_address && ext_addr[5:2] == 4'd0 && ext_wdata[0];
    spy_index  <= ext_addr[5:2];
    spy_wdata  <= ext_wdata;
  end

  spy_core u_spy (
    .clk, .rst(rst_unit[2]),
    .tl_event(tl_spy.event_number), .tl_phase(tl_spy.phase), .phase_next(tl_region[REGION_SPY].phase),
    .timeline_arm(timeline_arm_spy), .jump_hold, .pipe_rst, .active_bank,
    .rel_start, .rel_status, .rel_valid, .rel_stub, .rel_slot, .next_start, .next_status,
    .frame_write, .frame_addr, .frame_data, .start_idle(spy_start_idle),
    .ext_req(spy_req), .ext_we(spy_we), .ext_mapped(spy_mapped), .ext_start(spy_start), .ext_index(spy_index),
    .ext_wdata(spy_wdata),
    .ext_ack, .ext_status, .ext_rdata,
    .hram_not_ready,
    .inc_accepted(spy_accepted), .inc_skipped(spy_skipped), .inc_excluded(spy_excluded), .inc_abandoned(spy_abandoned),
    .inc_written(spy_written), .inc_lost(spy_lost),
    .hram_clk, .buffer_addr(spy_buffer_addr), .buffer_data(spy_buffer_data),
    .down(spy_down), .up(spy_up)
  );

  // counter increments
  assign cnt_inc[0] = 8'(tl_phase == 5'd0 && is_set);

  for (genvar n = 0; n < LINKS; n++) begin : g_link_count
    for (genvar c = 0; c < 7; c++) begin : g_count
      assign cnt_inc[1 + 8*n + c] = 8'(link_inc[n][c]);
    end
    assign cnt_inc[8 + 8*n] = '0;
  end

  for (genvar k = 1 + 8*LINKS; k < 64; k++) begin : g_spare_link
    assign cnt_inc[k] = '0;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_count
    for (genvar c = 0; c < 4; c++) begin : g_port_count
      assign cnt_inc[64 + 4*e + c] = engine_inc[e][c];
    end
    for (genvar c = 0; c < 5; c++) begin : g_count
      assign cnt_inc[128 + 8*e + c] = engine_inc[e][4 + c];
    end
    for (genvar c = 5; c < 8; c++) begin : g_spare
      assign cnt_inc[128 + 8*e + c] = '0;
    end
  end

  for (genvar k = 64 + 4*ENGINES; k < 128; k++) begin : g_spare_port
    assign cnt_inc[k] = '0;
  end

  for (genvar k = 128 + 8*ENGINES; k < 240; k++) begin : g_spare_engine
    assign cnt_inc[k] = '0;
  end

  for (genvar m = 0; m < 2; m++) begin : g_merger_count
    assign cnt_inc[240 + 2*m]     = merger_sent[m];
    assign cnt_inc[240 + 2*m + 1] = merger_truncated[m];
  end

  assign cnt_inc[244] = 8'(spy_accepted);
  assign cnt_inc[245] = 8'(spy_skipped);
  assign cnt_inc[246] = 8'(spy_abandoned);
  assign cnt_inc[247] = 8'(spy_written);
  assign cnt_inc[248] = 8'(spy_lost);
  assign cnt_inc[249] = 8'(spy_excluded);

  for (genvar k = 250; k < 256; k++) begin : g_spare_spy
    assign cnt_inc[k] = '0;
  end

  // increment widths, from the largest value each producer can give
  // A port counts in one cycle the drops of a step and, after its last step,
  // every copy left in its queues. A port stores at most PORT_STEPS - 1
  // copies (step 0 takes none), which bounds the hits left over and the outer
  // copies never tested. Each engine hands at most SEED_BUFFER seeds to its
  // merger, so a merger truncates at most the seeds of GROUP - 1 engines.
  localparam int PORT_TRUNC_MAX = LINKS + LINKS * QUEUE_DEPTH;
  localparam int STORED_MAX     = PORT_STEPS - 1;

  function automatic logic [4*256-1:0] increment_widths();
    logic [4*256-1:0] widths;
    widths = '0;
    widths[0 +: 4] = 4'd1;
    for (int n = 0; n < LINKS; n++)
      for (int c = 0; c < 7; c++) widths[4*(1 + 8*n + c) +: 4] = 4'd1;
    for (int e = 0; e < ENGINES; e++) begin
      widths[4*(64 + 4*e)     +: 4] = 4'd1;
      widths[4*(64 + 4*e + 1) +: 4] = 4'($clog2(PORT_TRUNC_MAX + 1));
      widths[4*(64 + 4*e + 2) +: 4] = 4'd1;
      widths[4*(64 + 4*e + 3) +: 4] = 4'($clog2(PORT_TRUNC_MAX + 1));
      widths[4*(128 + 8*e)     +: 4] = 4'd2;   // two calculators
      widths[4*(128 + 8*e + 1) +: 4] = 4'($clog2(STORED_MAX + 1));
      widths[4*(128 + 8*e + 2) +: 4] = 4'($clog2(STORED_MAX + 1));
      widths[4*(128 + 8*e + 3) +: 4] = 4'd2;
      widths[4*(128 + 8*e + 4) +: 4] = 4'd2;
    end
    for (int m = 0; m < 2; m++) begin
      widths[4*(240 + 2*m)     +: 4] = 4'($clog2(SEED_BUFFER + 1));
      widths[4*(240 + 2*m + 1) +: 4] = 4'($clog2(((m == 0 ? 6 : GROUP_1) - 1) * SEED_BUFFER + 1));
    end
    // spy: four contexts abandoned at once, up to 16 areas lost
    widths[4*244 +: 4] = 4'd1;
    widths[4*245 +: 4] = 4'd1;
    widths[4*246 +: 4] = 4'd3;
    widths[4*247 +: 4] = 4'd1;
    widths[4*248 +: 4] = 4'd5;
    widths[4*249 +: 4] = 4'd1;
    return widths;
  endfunction

  localparam logic [4*256-1:0] INCREMENT_WIDTHS = increment_widths();

  // host
  logic [5:0] irq_mask;

  l1tt_host #(.ENGINES(ENGINES), .INCREMENT_WIDTHS(INCREMENT_WIDTHS)) u_host (
    .clk, .rst(rst_unit[3]), .rst_link(rst_unit[4]), .rst_spi(rst_unit[5]), .rst_link_reg(rst_unit[11:6]),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .timeline_arm, .timeline_arm_spy, .pipe_reset_req, .pipe_reset_ahead, .rx_reset_req, .tx_reset_req, .hram_reset_req,
    .read_offset, .arrival_offset, .source_id, .tx_type, .board_id, .irq_mask, .link_train_ctrl,
    .tl_phase(tl_host.phase), .phase_next(tl_region[REGION_HOST].phase), .active_bank, .commit_busy,
    .tw_valid, .tw_tagger_sel, .tw_engine_sel, .tw_table, .tw_index, .tw_data, .tw_bank,
    .ext_req, .ext_we, .ext_addr, .ext_wdata, .ext_ack, .ext_status, .ext_rdata,
    .link_status_reg, .link_train_reg, .link_codes,
    .tl_event(tl_host.event_number), .armed(tl_host.armed), .is_set(tl_host.is_set), .pll_locked, .tx_phase_found,
    .hram_not_ready, .hram_pll_locked(hram_locked_core),
    .pipe_in_reset(pipe_rst), .rx_in_reset(link_rst), .tx_in_reset(tx_rst_core),
    .cnt_inc
  );

  // status outputs
  logic [5:0] link_bad;

  for (genvar n = 0; n < LINKS; n++) begin : g_link_bad
    assign link_bad[n] = link_codes[2*n +: 2] != 2'b00;
  end

  always_ff @(posedge clk) begin
    irq        <= !rst && (link_bad & irq_mask) != '0;
    status_led <= {pll_locked, is_set, locked};
  end

endmodule
