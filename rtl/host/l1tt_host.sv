// Host side of the core: SPI port, register bus, global and link registers,
// table writes with the bank commit, the spy register port and the counters.
// The register bus is a short pipeline. The request and the reset inputs of
// its own cycle are registered together, the status is decided in the next
// cycle from those registers. Writes and pulses act one cycle after that, and
// the host drives the core only from flops.
module l1tt_host #(
  parameter int          ENGINES      = 12,
  parameter int          COUNTERS     = 256,
  // bits of each counter's increment, 0 to 8, where 0 leaves the counter unused
  parameter logic [4*COUNTERS-1:0] INCREMENT_WIDTHS = {COUNTERS{4'd8}},
  parameter logic [47:0] COUNT_PRESET = '0   // counter value after reset, for tests near the top only
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_link,   // copies of rst for the global registers and reset pulses,
  input  logic rst_spi,    // for the SPI port
  input  logic [5:0] rst_link_reg,  // and for each link's registers, which sit by the link

  input  logic spi_sck, spi_cs_n, spi_mosi,
  output logic spi_miso, spi_miso_oe,

  output logic timeline_arm,
  output logic timeline_arm_spy,   // a copy of timeline_arm for the spy, in step with it
  output logic pipe_reset_req,
  output logic pipe_reset_ahead,   // pipe_reset_req one cycle ahead, for the core's reset tree
  output logic [5:0] rx_reset_req,
  output logic tx_reset_req,
  output logic hram_reset_req,
  output logic [6:0] read_offset,
  output logic [5:0][4:0] arrival_offset,
  output logic [5:0][7:0] source_id,
  output logic [3:0] tx_type,
  output logic [7:0] board_id,
  output logic [5:0] irq_mask,
  output logic [5:0][31:0] link_train_ctrl,

  input  logic [4:0] tl_phase, phase_next,
  output logic active_bank, commit_busy,

  output logic tw_valid, output logic [5:0] tw_tagger_sel, output logic [15:0] tw_engine_sel,
  output logic [1:0] tw_table, output logic [9:0] tw_index, output logic [31:0] tw_data, output logic tw_bank,

  output logic ext_req, ext_we,
  output logic [19:0] ext_addr,
  output logic [31:0] ext_wdata,
  input  logic ext_ack,
  input  logic [7:0] ext_status,
  input  logic [31:0] ext_rdata,

  input  logic [5:0][31:0] link_status_reg,
  input  logic [5:0][1:0][31:0] link_train_reg,
  input  logic [11:0] link_codes,
  input  logic [11:0] tl_event, input logic armed, is_set, pll_locked, tx_phase_found,
  input  logic hram_not_ready, hram_pll_locked,
  input  logic pipe_in_reset, input logic [5:0] rx_in_reset, input logic tx_in_reset,

  input  logic [COUNTERS-1:0][7:0] cnt_inc
);

  localparam logic [31:0] ID_VALUE = 32'h4C31_5454;

  localparam logic [7:0] STATUS_DONE     = 8'h00;
  localparam logic [7:0] STATUS_IN_RESET = 8'h01;
  localparam logic [7:0] STATUS_BUSY     = 8'h02;
  localparam logic [7:0] STATUS_UNMAPPED = 8'h03;

  // global register index, address bits 4:2
  localparam logic [2:0] REG_ID          = 3'd0;
  localparam logic [2:0] REG_CONFIG      = 3'd1;
  localparam logic [2:0] REG_CONTROL     = 3'd2;
  localparam logic [2:0] REG_STATUS      = 3'd3;
  localparam logic [2:0] REG_READ_OFFSET = 3'd4;
  localparam logic [2:0] REG_TIMELINE    = 3'd5;
  localparam logic [2:0] REG_TX_TYPE     = 3'd6;
  localparam logic [2:0] REG_IRQ_MASK    = 3'd7;

  // link register offset, address bits 4:2
  localparam logic [2:0] LINK_STATUS     = 3'd0;
  localparam logic [2:0] LINK_ARRIVAL    = 3'd1;
  localparam logic [2:0] LINK_SOURCE_ID  = 3'd2;
  localparam logic [2:0] LINK_TRAIN_0    = 3'd3;
  localparam logic [2:0] LINK_TRAIN_1    = 3'd4;
  localparam logic [2:0] LINK_TRAIN_CTRL = 3'd5;

  localparam int RESET_PULSE = 16;

  // The bank output changes one cycle after the phase 0 of a commit. Events
  // take their bank at phase RX_REL_LAT, which must come later.
  if (l1tt_pkg::RX_REL_LAT < 2) begin : g_bank_check
    $error("l1tt_host: the bank is taken at phase %0d, before the flip is seen", l1tt_pkg::RX_REL_LAT);
  end

  // register bus
  logic        rb_req, rb_we, rb_ack;
  logic [23:0] rb_addr;
  logic [31:0] rb_wdata, rb_rdata;
  logic [7:0]  rb_status;

  host_spi u_spi (
    .clk, .rst(rst_spi),
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .req(rb_req), .req_we(rb_we), .req_addr(rb_addr), .req_wdata(rb_wdata),
    .ack(rb_ack), .ack_status(rb_status), .ack_rdata(rb_rdata)
  );

  // address decode on the bus
  logic       aligned;
  logic [2:0] address_index;
  logic [2:0] address_link;
  logic [3:0] table_unit;
  logic [3:0] table_block;
  logic       is_global, is_link, is_counter, is_tagger_table, is_engine_table, is_ext;

  assign aligned       = rb_addr[1:0] == 2'b00;
  assign address_index = rb_addr[4:2];
  assign address_link  = rb_addr[7:5];
  assign table_unit    = rb_addr[19:16];
  assign table_block   = rb_addr[15:12];

  assign is_global = aligned && rb_addr[23:5] == '0;

  assign is_link = aligned && rb_addr[23:8] == 16'h0001 && address_link < 3'd6
                   && address_index <= LINK_TRAIN_CTRL;

  assign is_counter = aligned && rb_addr[23:16] == 8'h01 && 32'(rb_addr[15:3]) < COUNTERS;

  // layer pair i < 256, region i < 1024, unit 7 is every tagger
  assign is_tagger_table = aligned && rb_addr[23:20] == 4'h1
                           && (table_unit < 4'd6 || table_unit == 4'd7)
                           && ((table_block == 4'h0 && rb_addr[11:10] == 2'b00) || table_block == 4'h1);

  // window and inverse dr i < 128, cuts i < 4
  assign is_engine_table = aligned && rb_addr[23:20] == 4'h2 && 32'(table_unit) < ENGINES
                           && ((table_block <= 4'h1 && rb_addr[11:9] == 3'b000)
                               || (table_block == 4'h2 && rb_addr[11:4] == 8'h00));

  assign is_ext = aligned && rb_addr[23:20] == 4'h3;

  // request stage
  // Everything below the request stage works from these registers, which
  // hold until the next request. The reset and read inputs are registered in
  // every cycle, so the stage sees them as they were in the request cycle.
  logic        req_1, we_1;
  logic [19:0] addr_1;
  logic [31:0] wdata_1;
  logic        hit_global_1, hit_link_1, hit_counter_1, hit_table_1, hit_ext_1;
  logic [7:0]  global_select_1;
  logic [5:0]  link_select_1;
  logic [5:0]  offset_select_1;
  logic [5:0]  tagger_select_1;
  logic [15:0] engine_select_1;
  logic [1:0]  table_1;
  logic        unmapped_1, busy_asked_1, tx_type_hit_1;
  logic [5:0]  link_hit_select_1;

  // Every write target has its own request flag, so that its enable below
  // depends only on the refusal that can apply to it.
  logic ask_control_1, ask_read_offset_1, ask_tx_type_1, ask_irq_mask_1, ask_link_1, ask_table_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_1             <= 1'b0;
      ask_control_1     <= 1'b0;
      ask_read_offset_1 <= 1'b0;
      ask_tx_type_1     <= 1'b0;
      ask_irq_mask_1    <= 1'b0;
      ask_link_1        <= 1'b0;
      ask_table_1       <= 1'b0;
    end else begin
      req_1             <= rb_req;
      ask_control_1     <= rb_req && rb_we && is_global && address_index == REG_CONTROL;
      ask_read_offset_1 <= rb_req && rb_we && is_global && address_index == REG_READ_OFFSET;
      ask_tx_type_1     <= rb_req && rb_we && is_global && address_index == REG_TX_TYPE;
      ask_irq_mask_1    <= rb_req && rb_we && is_global && address_index == REG_IRQ_MASK;
      ask_link_1        <= rb_req && rb_we && is_link;
      ask_table_1       <= rb_req && rb_we && (is_tagger_table || is_engine_table);
    end

    if (rb_req) begin
      we_1            <= rb_we;
      addr_1          <= rb_addr[19:0];
      wdata_1         <= rb_wdata;
      hit_global_1    <= is_global;
      hit_link_1      <= is_link;
      hit_counter_1   <= is_counter;
      hit_table_1     <= is_tagger_table || is_engine_table;
      hit_ext_1       <= is_ext;
      global_select_1 <= 8'(1) << address_index;
      link_select_1   <= 6'(1) << address_link;
      offset_select_1 <= 6'(1) << address_index;
      unmapped_1      <= !(is_global || is_link || is_counter || is_tagger_table || is_engine_table || is_ext);
      busy_asked_1    <= rb_we && (is_tagger_table || is_engine_table
                                   || (is_global && address_index == REG_CONTROL && rb_wdata[2]));
      tx_type_hit_1     <= is_global && address_index == REG_TX_TYPE;
      link_hit_select_1 <= is_link ? 6'(1) << address_link : 6'h00;
      tagger_select_1 <= '0;
      engine_select_1 <= '0;
      if (is_tagger_table) begin
        tagger_select_1 <= table_unit == 4'd7 ? 6'h3F : 6'(1) << table_unit[2:0];
        table_1         <= {1'b0, table_block[0]};
      end else begin
        engine_select_1 <= 16'(1) << table_unit;
        table_1         <= table_block[1:0];
      end
    end
  end

  logic              pipe_in_reset_1, tx_in_reset_1;
  logic [5:0]        rx_in_reset_1;
  logic [5:0][31:0]  link_status_1;
  logic [5:0][31:0]  link_train_0_1, link_train_1_1;
  logic [11:0]       link_codes_1;
  logic [11:0]       tl_event_1;
  logic [4:0]        tl_phase_1;
  logic              armed_1, is_set_1, pll_locked_1, tx_phase_found_1;
  logic              hram_not_ready_1, hram_pll_locked_1;
  logic              bank;            // active bank, from the commit below
  logic              commit_busy_1, bank_1;

  always_ff @(posedge clk) begin
    commit_busy_1    <= commit_busy;
    bank_1           <= bank;
    pipe_in_reset_1  <= pipe_in_reset;
    rx_in_reset_1    <= rx_in_reset;
    tx_in_reset_1    <= tx_in_reset;
    link_status_1    <= link_status_reg;
    link_codes_1     <= link_codes;
    tl_event_1       <= tl_event;
    tl_phase_1       <= tl_phase;
    armed_1          <= armed;
    is_set_1         <= is_set;
    pll_locked_1     <= pll_locked;
    tx_phase_found_1 <= tx_phase_found;
    hram_not_ready_1  <= hram_not_ready;
    hram_pll_locked_1 <= hram_pll_locked;
  end

  // Reads of STATUS and TIMELINE show the request cycle, two cycles back.
  logic              pipe_in_reset_2, tx_in_reset_2;
  logic [11:0]       link_codes_2;
  logic [11:0]       tl_event_2;
  logic [4:0]        tl_phase_2;
  logic              armed_2, is_set_2, pll_locked_2, tx_phase_found_2;
  logic              hram_not_ready_2, hram_pll_locked_2;
  logic              commit_busy_2, bank_2;

  always_ff @(posedge clk) begin
    commit_busy_2    <= commit_busy_1;
    bank_2           <= bank_1;
    pipe_in_reset_2  <= pipe_in_reset_1;
    tx_in_reset_2    <= tx_in_reset_1;
    link_codes_2     <= link_codes_1;
    tl_event_2       <= tl_event_1;
    tl_phase_2       <= tl_phase_1;
    armed_2          <= armed_1;
    is_set_2         <= is_set_1;
    pll_locked_2     <= pll_locked_1;
    tx_phase_found_2 <= tx_phase_found_1;
    hram_not_ready_2  <= hram_not_ready_1;
    hram_pll_locked_2 <= hram_pll_locked_1;
  end

  for (genvar n = 0; n < 6; n++) begin : g_train
    always_ff @(posedge clk) begin
      link_train_0_1[n] <= link_train_reg[n][0];
      link_train_1_1[n] <= link_train_reg[n][1];
    end
  end

  // decision stage
  // The status is a few LUTs deep, so no write enable is taken from it. Each
  // enable is its own request flag and the one refusal that can apply to it,
  // since a request hits exactly one target.
  logic       unit_in_reset, commit_refused;
  logic [7:0] status;

  // The bus carries one access at a time, so a shadow write and a commit
  // never meet here. The one that comes first on SPI is served first.
  always_comb begin
    unit_in_reset = (link_hit_select_1 & rx_in_reset_1) != '0
                    || (hit_table_1 && pipe_in_reset_1)
                    || (tx_type_hit_1 && tx_in_reset_1)
                    || (hit_ext_1 && hram_not_ready_1);
    commit_refused = commit_busy_1 && busy_asked_1;

    if (unmapped_1)          status = STATUS_UNMAPPED;
    else if (unit_in_reset)  status = STATUS_IN_RESET;
    else if (commit_refused) status = STATUS_BUSY;
    else                     status = STATUS_DONE;
  end

  // A spy access refused for reset is answered here like any other unit's
  // and never reaches the spy. Nothing else refuses a spy access here.
  logic ext_forward;
  assign ext_forward = hit_ext_1 && !hram_not_ready_1;

  logic       write_control_2, write_read_offset_2, write_tx_type_2, write_irq_mask_2;
  logic       write_link_2, write_table_2;
  logic       read_counter_2, read_done_2;
  logic [7:0] status_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_control_2     <= 1'b0;
      write_read_offset_2 <= 1'b0;
      write_tx_type_2     <= 1'b0;
      write_irq_mask_2    <= 1'b0;
      write_link_2        <= 1'b0;
      write_table_2       <= 1'b0;
      read_done_2         <= 1'b0;
    end else begin
      write_control_2     <= ask_control_1 && !(commit_busy_1 && wdata_1[2]);
      write_read_offset_2 <= ask_read_offset_1;
      write_tx_type_2     <= ask_tx_type_1 && !tx_in_reset_1;
      write_irq_mask_2    <= ask_irq_mask_1;
      write_link_2        <= ask_link_1 && (link_select_1 & rx_in_reset_1) == '0;
      write_table_2       <= ask_table_1 && !pipe_in_reset_1 && !commit_busy_1;
      read_done_2         <= req_1 && !we_1 && !ext_forward;
    end
    status_2       <= status;
    read_counter_2 <= hit_counter_1 && status == STATUS_DONE;
  end

`ifdef L1TT_SIM
  // The status and the write enables as the bus decided them before it was
  // split up, compared in every cycle.
  logic       control_write, commit_asked;
  logic       unit_in_reset_full;
  logic [7:0] status_full;
  logic       accept_write_full;

  assign control_write = we_1 && hit_global_1 && global_select_1[REG_CONTROL];
  assign commit_asked  = control_write && wdata_1[2];

  always_comb begin
    unit_in_reset_full = (hit_link_1 && (link_select_1 & rx_in_reset_1) != '0)
                         || (hit_table_1 && pipe_in_reset_1)
                         || (hit_global_1 && global_select_1[REG_TX_TYPE] && tx_in_reset_1)
                         || (hit_ext_1 && hram_not_ready_1);
    if (!(hit_global_1 || hit_link_1 || hit_counter_1 || hit_table_1 || hit_ext_1)) status_full = STATUS_UNMAPPED;
    else if (unit_in_reset_full) status_full = STATUS_IN_RESET;
    else if (commit_busy_1 && we_1 && (hit_table_1 || commit_asked)) status_full = STATUS_BUSY;
    else status_full = STATUS_DONE;
    accept_write_full = req_1 && status_full == STATUS_DONE && we_1;
  end

  logic [5:0] write_full_2;

  always_ff @(posedge clk) begin
    if (rst) write_full_2 <= '0;
    else write_full_2 <= {accept_write_full && control_write,
                          accept_write_full && hit_global_1 && global_select_1[REG_READ_OFFSET],
                          accept_write_full && hit_global_1 && global_select_1[REG_TX_TYPE],
                          accept_write_full && hit_global_1 && global_select_1[REG_IRQ_MASK],
                          accept_write_full && hit_link_1,
                          accept_write_full && hit_table_1};
    if (!rst && req_1 && status != status_full)
      $error("host: status %02x apart from the full decode %02x", status, status_full);
    if (!rst && write_full_2 != {write_control_2, write_read_offset_2, write_tx_type_2, write_irq_mask_2,
                                 write_link_2, write_table_2})
      $error("host: write enables %b apart from the full decode %b",
             {write_control_2, write_read_offset_2, write_tx_type_2, write_irq_mask_2, write_link_2, write_table_2},
             write_full_2);
  end
`endif

  // control pulses
  logic [12:0] control;
  assign control = wdata_1[12:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      timeline_arm     <= 1'b0;
      timeline_arm_spy <= 1'b0;
    end else begin
      timeline_arm     <= write_control_2 && control[0];
      timeline_arm_spy <= write_control_2 && control[0];
    end
  end

  // reset requests: pipeline (also on timeline set), rx 0 to 5, tx, hram
  logic [8:0] reset_start;
  logic [8:0] reset_active;

  assign reset_start = write_control_2 ? {control[12], control[10], control[9:4], control[1] | control[0]} : 9'h000;

  for (genvar r = 0; r < 9; r++) begin : g_reset_pulse
    logic [4:0] remaining;
    logic       active;

    always_ff @(posedge clk) begin
      if (rst_link) begin
        remaining <= '0;
        active    <= 1'b0;
      end else if (reset_start[r]) begin
        remaining <= 5'(RESET_PULSE - 1);
        active    <= 1'b1;
      end else if (remaining != '0) begin
        remaining <= remaining - 5'd1;
      end else begin
        active <= 1'b0;
      end
    end

    assign reset_active[r] = active;
  end

  assign pipe_reset_req = reset_active[0];

  // The pipeline request a cycle ahead: the same pulse, started from the
  // stage-1 request that makes write_control_2 (wdata_1 holds over both
  // stages). The core registers it into the first stage of its pipeline reset
  // tree, so its copies follow the request in the same cycle as before.
  logic       pipe_start_ahead;
  logic [4:0] ahead_remaining;

  assign pipe_start_ahead = ask_control_1 && !(commit_busy_1 && wdata_1[2]) && (wdata_1[1] || wdata_1[0]);

  always_ff @(posedge clk) begin
    if (rst_link) begin
      ahead_remaining  <= '0;
      pipe_reset_ahead <= 1'b0;
    end else if (pipe_start_ahead) begin
      ahead_remaining  <= 5'(RESET_PULSE - 1);
      pipe_reset_ahead <= 1'b1;
    end else if (ahead_remaining != '0) begin
      ahead_remaining  <= ahead_remaining - 5'd1;
    end else begin
      pipe_reset_ahead <= 1'b0;
    end
  end

`ifdef L1TT_SIM
  logic ahead_last = 1'b0;
  int   ahead_cycles = 0;

  always_ff @(posedge clk) begin
    ahead_last <= pipe_reset_ahead;
    if (rst_link) ahead_cycles <= 0;
    else if (ahead_cycles < 2) ahead_cycles <= ahead_cycles + 1;
    else if (pipe_reset_req != ahead_last)
      $error("host: pipeline reset request %0b, its copy a cycle ahead was %0b", pipe_reset_req, ahead_last);
  end
`endif
  assign rx_reset_req   = reset_active[6:1];
  assign tx_reset_req   = reset_active[7];
  assign hram_reset_req = reset_active[8];

  // commit
  // The bank and busy flags are registered on their next value, so they keep
  // the timing of the phase 0 cycle without a path from tl_phase to the core.
  logic       phase_zero;
  logic       commit_pending, next_pending;
  logic [7:0] drain_remaining, next_drain;
  logic       flip;

  always_ff @(posedge clk) phase_zero <= phase_next == 5'd0;

  assign flip = commit_pending && phase_zero;

`ifdef L1TT_SIM
  always_ff @(posedge clk) begin
    if (!rst && phase_zero != (tl_phase == 5'd0))
      $error("host: registered phase 0 apart from the timeline phase %0d", tl_phase);
  end
`endif

  always_comb begin
    next_pending = commit_pending || (write_control_2 && control[2]);
    next_drain   = drain_remaining;
    if (flip) begin
      next_pending = 1'b0;
      next_drain   = 8'(l1tt_pkg::COMMIT_BUSY_CYCLES - 1);
    end else if (drain_remaining != '0) begin
      next_drain = drain_remaining - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank            <= 1'b0;
      commit_pending  <= 1'b0;
      drain_remaining <= '0;
      commit_busy     <= 1'b0;
    end else begin
      if (flip) bank <= ~bank;
      commit_pending  <= next_pending;
      drain_remaining <= next_drain;
      commit_busy     <= next_pending || flip || drain_remaining > 8'd1;
    end
  end

  assign active_bank = bank;

  // snapshot and counter clear
  // Both strobes are registered from the next pending state and the next
  // phase, since they fan out to every counter group across the die.
  logic snapshot_pending, snapshot, snapshot_pending_next;
  logic clear_pending, clear, clear_pending_next;

  always_comb begin
    snapshot_pending_next = snapshot_pending;
    if (rst)                                snapshot_pending_next = 1'b0;
    else if (write_control_2 && control[3]) snapshot_pending_next = 1'b1;
    else if (snapshot)                      snapshot_pending_next = 1'b0;

    clear_pending_next = clear_pending;
    if (rst)                                 clear_pending_next = 1'b0;
    else if (write_control_2 && control[11]) clear_pending_next = 1'b1;
    else if (clear)                          clear_pending_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    snapshot_pending <= snapshot_pending_next;
    clear_pending    <= clear_pending_next;
    snapshot         <= snapshot_pending_next && phase_next == 5'd0;
    clear            <= clear_pending_next && phase_next == 5'd0;
  end

`ifdef L1TT_SIM
  always_ff @(posedge clk) begin
    if (!rst && (snapshot != (snapshot_pending && tl_phase == 5'd0) || clear != (clear_pending && tl_phase == 5'd0)))
      $error("host: registered snapshot or clear apart from its pending flag at phase %0d", tl_phase);
  end
`endif

  // register writes
  always_ff @(posedge clk) begin
    if (rst_link) begin
      read_offset <= 7'(l1tt_pkg::DEFAULT_READ_OFFSET);
      tx_type     <= '0;
      board_id    <= '0;
      irq_mask    <= 6'h3F;
    end else begin
      if (write_read_offset_2) read_offset <= wdata_1[6:0];
      if (write_tx_type_2) begin
        tx_type  <= wdata_1[3:0];
        board_id <= wdata_1[15:8];
      end
      if (write_irq_mask_2) irq_mask <= wdata_1[5:0];
    end
  end

  // Each link's registers sit by the link they drive, and reset from a core
  // reset copy of their own, released in the same cycle as rst_link. One copy
  // for all six took 14.79 ns of routing to them in run 85.
  for (genvar n = 0; n < 6; n++) begin : g_link_regs
    always_ff @(posedge clk) begin
      if (rst_link_reg[n]) begin
        arrival_offset[n]  <= '0;
        source_id[n]       <= 8'(n);
        link_train_ctrl[n] <= '0;
      end else if (write_link_2 && link_select_1[n]) begin
        if (offset_select_1[LINK_ARRIVAL])    arrival_offset[n]  <= wdata_1[4:0];
        if (offset_select_1[LINK_SOURCE_ID])  source_id[n]       <= wdata_1[7:0];
        if (offset_select_1[LINK_TRAIN_CTRL]) link_train_ctrl[n] <= wdata_1;
      end
    end
  end

  // table write bus
  always_ff @(posedge clk) begin
    if (rst) tw_valid <= 1'b0;
    else tw_valid <= write_table_2;

    if (write_table_2) begin
      tw_tagger_sel <= tagger_select_1;
      tw_engine_sel <= engine_select_1;
      tw_table      <= table_1;
      tw_index      <= addr_1[11:2];
      tw_data       <= wdata_1;
      tw_bank       <= ~bank;
    end
  end

  // spy register port
  // Every other aligned access of the spy space is forwarded, and the unit
  // answers it exactly once within 64 cycles.
  logic        ext_waiting;
  logic        ext_ack_1;
  logic [7:0]  ext_status_1;
  logic [31:0] ext_rdata_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ext_req     <= 1'b0;
      ext_waiting <= 1'b0;
      ext_ack_1   <= 1'b0;
    end else begin
      ext_req   <= req_1 && ext_forward;
      ext_ack_1 <= ext_ack;
      if (ext_req) ext_waiting <= 1'b1;
      else if (ext_ack_1) ext_waiting <= 1'b0;
    end
    if (req_1) begin
      ext_we    <= we_1;
      ext_addr  <= addr_1[19:0];
      ext_wdata <= wdata_1;
    end
    ext_status_1 <= ext_status;
    ext_rdata_1  <= ext_rdata;
  end

`ifndef SYNTHESIS
  // cycles since ext_req, to hold the unit to its one acknowledge in 64 cycles
  int ext_wait_cycles;
  always @(posedge clk) begin
    if (rst) ext_wait_cycles <= 0;
    else if (ext_req) ext_wait_cycles <= 1;
    else if (ext_waiting) ext_wait_cycles <= ext_wait_cycles + 1;
    if (!rst && ext_ack && !ext_waiting && !ext_req)
      $error("ext_ack without an outstanding request");
    if (!rst && ext_waiting && !ext_ack && !ext_ack_1 && ext_wait_cycles > 64)
      $error("no ext_ack within 64 cycles of ext_req");
  end
`endif

  // counters, event counter 0 kept here
  logic [COUNTERS-1:0][7:0] increment;
  logic [31:0]              counter_word;

  always_comb begin
    increment    = cnt_inc;
    increment[0] = {7'h00, is_set && phase_zero};
  end

  host_counters #(
    .COUNTERS(COUNTERS), .INCREMENT_WIDTHS(INCREMENT_WIDTHS), .COUNT_PRESET(COUNT_PRESET)
  ) u_counters (
    .clk, .rst,
    .increment,
    .snapshot,
    .clear,
    .read_index(addr_1[3 +: $clog2(COUNTERS)]),
    .read_high(addr_1[2]),
    .read_data(counter_word)
  );

`ifndef SYNTHESIS
  // The snapshot RAM takes its new values over the sweep after the phase 0
  // of a snapshot, and its last word is written in cycle 259 after it. SPI
  // reads at up to 10 MHz come later, which this check holds.
  int snapshot_writing;
  always @(posedge clk) begin
    if (rst) snapshot_writing <= 0;
    else if (snapshot) snapshot_writing <= COUNTERS + 4;
    else if (snapshot_writing != 0) snapshot_writing <= snapshot_writing - 1;
    if (!rst && req_1 && !we_1 && hit_counter_1 && snapshot_writing > 2)
      $error("counter read while the snapshot RAM is still being written");
  end
`endif

  // register reads
  // Every readable word has its own select, registered from the request
  // stage. The word read is an OR of the selected ones, taken per link and
  // for the global words in one cycle and across those eight in the next.
  logic [7:0]       global_read_2;
  logic [5:0][5:0]  link_read_2;

  always_ff @(posedge clk) begin
    global_read_2 <= hit_global_1 ? global_select_1 : '0;
    for (int n = 0; n < 6; n++) link_read_2[n] <= hit_link_1 && link_select_1[n] ? offset_select_1 : '0;
  end

  logic [7:0][31:0] global_word;
  assign global_word[REG_ID]          = ID_VALUE;
  assign global_word[REG_CONFIG]      = {8'h00, 8'(l1tt_pkg::LINKS), 8'(l1tt_pkg::QUEUE_DEPTH), 8'(ENGINES)};
  assign global_word[REG_CONTROL]     = '0;
  assign global_word[REG_STATUS]      = {4'h0, link_codes_2, 6'h00, hram_pll_locked_2, hram_not_ready_2,
                                         tx_phase_found_2, pll_locked_2, tx_in_reset_2,
                                         pipe_in_reset_2, is_set_2, armed_2, bank_2, commit_busy_2};
  assign global_word[REG_READ_OFFSET] = {25'h0, read_offset};
  assign global_word[REG_TIMELINE]    = {11'h0, tl_phase_2, 4'h0, tl_event_2};
  assign global_word[REG_TX_TYPE]     = {16'h0, board_id, 4'h0, tx_type};
  assign global_word[REG_IRQ_MASK]    = {26'h0, irq_mask};

  logic [31:0] part_3 [7];
  logic [31:0] global_part;

  always_comb begin
    global_part = '0;
    for (int i = 0; i < 8; i++) global_part = global_part | ({32{global_read_2[i]}} & global_word[i]);
  end

  always_ff @(posedge clk) part_3[6] <= global_part;

  for (genvar n = 0; n < 6; n++) begin : g_link_read
    logic [5:0][31:0] link_word;
    assign link_word[LINK_STATUS]     = link_status_1[n];
    assign link_word[LINK_ARRIVAL]    = {27'h0, arrival_offset[n]};
    assign link_word[LINK_SOURCE_ID]  = {24'h0, source_id[n]};
    assign link_word[LINK_TRAIN_0]    = link_train_0_1[n];
    assign link_word[LINK_TRAIN_1]    = link_train_1_1[n];
    assign link_word[LINK_TRAIN_CTRL] = link_train_ctrl[n];

    logic [31:0] link_part;

    always_comb begin
      link_part = '0;
      for (int o = 0; o < 6; o++) link_part = link_part | ({32{link_read_2[n][o]}} & link_word[o]);
    end

    always_ff @(posedge clk) part_3[n] <= link_part;
  end

  // The counter read takes three cycles from addr_1, so every read other
  // than one to the spy space is answered four cycles after its decision.
  logic [1:0]  read_stage;
  logic [7:0]  read_status_3, read_status_4;
  logic [31:0] read_word_4;
  logic        counter_3, counter_4;

  always_ff @(posedge clk) begin
    if (rst) read_stage <= '0;
    else read_stage <= {read_stage[0], read_done_2};
    read_status_3 <= status_2;
    read_status_4 <= read_status_3;
    read_word_4   <= read_status_3 == STATUS_DONE ? part_3[0] | part_3[1] | part_3[2] | part_3[3]
                                                    | part_3[4] | part_3[5] | part_3[6] : '0;
    counter_3     <= read_counter_2;
    counter_4     <= counter_3;
  end

  // answer
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_ack <= 1'b0;
    end else begin
      rb_ack <= (req_1 && we_1 && !ext_forward)
                || read_stage[1] || (ext_waiting && ext_ack_1);
    end
    if (req_1 && we_1) begin
      rb_status <= status;
      rb_rdata  <= '0;
    end else if (read_stage[1]) begin
      rb_status <= read_status_4;
      rb_rdata  <= counter_4 ? counter_word : read_word_4;
    end else if (ext_waiting && ext_ack_1) begin
      rb_status <= ext_status_1;
      rb_rdata  <= ext_status_1 == STATUS_DONE ? ext_rdata_1 : '0;
    end
  end

endmodule
