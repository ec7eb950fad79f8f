// Host side of the core: SPI port, register bus, global and link registers,
// table writes with the bank commit, and the event counters.
// The SPI target issues one register access at a time on the rb_* bus. Writes
// are answered in the next cycle, reads after the four cycles of the counter
// read mux, well inside the 16 dummy SCK of a read. Refusals are decided in the
// request cycle from the reset inputs of that same cycle.
module l1tt_host #(
  parameter int          ENGINES      = 12,
  parameter int          COUNTERS     = 256,
  // bits of each counter's increment, 0 to 8, where 0 leaves the counter unused
  parameter logic [4*COUNTERS-1:0] INCREMENT_WIDTHS = {COUNTERS{4'd8}},
  parameter logic [47:0] COUNT_PRESET = '0   // counter value after reset, for tests near the top only
) (
  input  logic clk,
  input  logic rst,

  input  logic spi_sck, spi_cs_n, spi_mosi,
  output logic spi_miso, spi_miso_oe,

  output logic timeline_arm,
  output logic pipe_reset_req,
  output logic [5:0] rx_reset_req,
  output logic tx_reset_req,
  output logic [6:0] read_offset,
  output logic [5:0][4:0] arrival_offset,
  output logic [5:0][7:0] source_id,
  output logic [3:0] tx_type,
  output logic [7:0] board_id,
  output logic [5:0] irq_mask,

  input  logic [4:0] tl_phase,
  output logic active_bank, commit_busy,

  output logic tw_valid, output logic [5:0] tw_tagger_sel, output logic [15:0] tw_engine_sel,
  output logic [1:0] tw_table, output logic [9:0] tw_index, output logic [31:0] tw_data, output logic tw_bank,

  input  logic [5:0][31:0] link_status_reg,
  input  logic [11:0] link_codes,
  input  logic [11:0] tl_event, input logic armed, is_set, pll_locked, tx_phase_found,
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

  localparam int RESET_PULSE = 16;

  // register bus
  logic        rb_req, rb_we, rb_ack;
  logic [23:0] rb_addr;
  logic [31:0] rb_wdata, rb_rdata;
  logic [7:0]  rb_status;

  host_spi u_spi (
    .clk, .rst,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .req(rb_req), .req_we(rb_we), .req_addr(rb_addr), .req_wdata(rb_wdata),
    .ack(rb_ack), .ack_status(rb_status), .ack_rdata(rb_rdata)
  );

  // address decode
  logic       aligned;
  logic       hit_global, hit_link, hit_counter, hit_tagger_table, hit_engine_table, hit_table;
  logic [2:0] global_index;
  logic [2:0] link;
  logic [2:0] link_offset;
  logic [3:0] table_unit;
  logic [3:0] table_block;
  logic [7:0] page;
  logic [3:0] space;

  assign aligned      = rb_addr[1:0] == 2'b00;
  assign global_index = rb_addr[4:2];
  assign link_offset  = rb_addr[4:2];
  assign link         = rb_addr[7:5];
  assign table_unit   = rb_addr[19:16];
  assign table_block  = rb_addr[15:12];
  assign page         = rb_addr[23:16];
  assign space        = rb_addr[23:20];

  assign hit_global = aligned && rb_addr[23:5] == '0;

  assign hit_link = aligned && rb_addr[23:8] == 16'h0001 && link < 3'd6 && link_offset <= 3'd2;

  assign hit_counter = aligned && page == 8'h01 && 32'(rb_addr[15:3]) < COUNTERS;

  // layer pair i < 256, region i < 1024, unit 7 is every tagger
  assign hit_tagger_table = aligned && space == 4'h1
                            && (table_unit < 4'd6 || table_unit == 4'd7)
                            && ((table_block == 4'h0 && rb_addr[11:10] == 2'b00) || table_block == 4'h1);

  // window and inverse dr i < 128, cuts i < 4
  assign hit_engine_table = aligned && space == 4'h2 && 32'(table_unit) < ENGINES
                            && ((table_block <= 4'h1 && rb_addr[11:9] == 3'b000)
                                || (table_block == 4'h2 && rb_addr[11:4] == 8'h00));

  assign hit_table = hit_tagger_table || hit_engine_table;

  // refusals
  logic control_write, commit_asked;
  logic unit_in_reset;
  logic [7:0] status;

  assign control_write = rb_we && hit_global && global_index == REG_CONTROL;
  assign commit_asked  = control_write && rb_wdata[2];

  always_comb begin
    unit_in_reset = 1'b0;
    if (hit_link) unit_in_reset = rx_in_reset[link];
    if (hit_table) unit_in_reset = pipe_in_reset;
    if (hit_global && global_index == REG_TX_TYPE) unit_in_reset = tx_in_reset;

    // The bus carries one access at a time, so a shadow write and a commit
    // never meet here. The one that comes first on SPI is served first.
    if (!(hit_global || hit_link || hit_counter || hit_table)) status = STATUS_UNMAPPED;
    else if (unit_in_reset) status = STATUS_IN_RESET;
    else if (commit_busy && rb_we && (hit_table || commit_asked)) status = STATUS_BUSY;
    else status = STATUS_DONE;
  end

  logic accept_write;
  assign accept_write = rb_req && rb_we && status == STATUS_DONE;

  // control pulses
  logic        do_control;
  logic [11:0] control;
  assign do_control = accept_write && control_write;
  assign control    = rb_wdata[11:0];

  always_ff @(posedge clk) begin
    if (rst) timeline_arm <= 1'b0;
    else timeline_arm <= do_control && control[0];
  end

  // reset requests: pipeline (also on timeline set), rx 0 to 5, tx
  logic [7:0] reset_start;
  logic [7:0] reset_active;

  assign reset_start = do_control ? {control[10], control[9:4], control[1] | control[0]} : 8'h00;

  for (genvar r = 0; r < 8; r++) begin : g_reset_pulse
    logic [4:0] remaining;
    always_ff @(posedge clk) begin
      if (rst) remaining <= '0;
      else if (reset_start[r]) remaining <= 5'(RESET_PULSE);
      else if (remaining != '0) remaining <= remaining - 5'd1;
    end
    assign reset_active[r] = remaining != '0;
  end

  assign pipe_reset_req = reset_active[0];
  assign rx_reset_req   = reset_active[6:1];
  assign tx_reset_req   = reset_active[7];

  // commit
  // The flip is seen in the phase 0 cycle itself, so the event released at
  // that boundary already takes the new bank.
  logic       bank;
  logic       commit_pending;
  logic [7:0] drain_remaining;
  logic       flip;

  assign flip        = commit_pending && tl_phase == 5'd0;
  assign active_bank = bank ^ flip;
  assign commit_busy = commit_pending || drain_remaining != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank            <= 1'b0;
      commit_pending  <= 1'b0;
      drain_remaining <= '0;
    end else begin
      if (do_control && control[2]) commit_pending <= 1'b1;
      if (flip) begin
        bank            <= ~bank;
        commit_pending  <= 1'b0;
        drain_remaining <= 8'(l1tt_pkg::COMMIT_BUSY_CYCLES - 1);
      end else if (drain_remaining != '0) begin
        drain_remaining <= drain_remaining - 8'd1;
      end
    end
  end

  // snapshot and counter clear
  logic snapshot_pending, snapshot;
  logic clear_pending, clear;
  assign snapshot = snapshot_pending && tl_phase == 5'd0;
  assign clear    = clear_pending && tl_phase == 5'd0;

  always_ff @(posedge clk) begin
    if (rst) snapshot_pending <= 1'b0;
    else if (do_control && control[3]) snapshot_pending <= 1'b1;
    else if (snapshot) snapshot_pending <= 1'b0;

    if (rst) clear_pending <= 1'b0;
    else if (do_control && control[11]) clear_pending <= 1'b1;
    else if (clear) clear_pending <= 1'b0;
  end

  // register writes
  logic link_write;
  assign link_write = accept_write && hit_link;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_offset <= 7'(l1tt_pkg::DEFAULT_READ_OFFSET);
      tx_type     <= '0;
      board_id    <= '0;
      irq_mask    <= 6'h3F;
      for (int n = 0; n < 6; n++) begin
        arrival_offset[n] <= '0;
        source_id[n]      <= 8'(n);
      end
    end else begin
      if (accept_write && hit_global && global_index == REG_READ_OFFSET) read_offset <= rb_wdata[6:0];
      if (accept_write && hit_global && global_index == REG_TX_TYPE) begin
        tx_type  <= rb_wdata[3:0];
        board_id <= rb_wdata[15:8];
      end
      if (accept_write && hit_global && global_index == REG_IRQ_MASK) irq_mask <= rb_wdata[5:0];
      if (link_write && link_offset == 3'd1) arrival_offset[link] <= rb_wdata[4:0];
      if (link_write && link_offset == 3'd2) source_id[link] <= rb_wdata[7:0];
    end
  end

  // table write bus
  always_ff @(posedge clk) begin
    if (rst) tw_valid <= 1'b0;
    else tw_valid <= accept_write && hit_table;

    if (accept_write && hit_table) begin
      tw_tagger_sel <= '0;
      tw_engine_sel <= '0;
      if (hit_tagger_table) begin
        if (table_unit == 4'd7) tw_tagger_sel <= '1;
        else tw_tagger_sel[table_unit[2:0]] <= 1'b1;
        tw_table <= {1'b0, table_block[0]};
      end else begin
        tw_engine_sel[table_unit] <= 1'b1;
        tw_table <= table_block[1:0];
      end
      tw_index <= rb_addr[11:2];
      tw_data  <= rb_wdata;
      tw_bank  <= ~active_bank;
    end
  end

  // counters, event counter 0 kept here
  logic [COUNTERS-1:0][7:0] increment;
  logic [31:0]              counter_word;

  always_comb begin
    increment    = cnt_inc;
    increment[0] = {7'h00, is_set && tl_phase == 5'd0};
  end

  host_counters #(
    .COUNTERS(COUNTERS), .INCREMENT_WIDTHS(INCREMENT_WIDTHS), .COUNT_PRESET(COUNT_PRESET)
  ) u_counters (
    .clk, .rst,
    .increment,
    .snapshot,
    .clear,
    .read_index(rb_addr[3 +: $clog2(COUNTERS)]),
    .read_high(rb_addr[2]),
    .read_data(counter_word)
  );

  // register reads
  logic [31:0] small_word;

  always_comb begin
    small_word = '0;
    if (hit_global) begin
      case (global_index)
        REG_ID:          small_word = ID_VALUE;
        REG_CONFIG:      small_word = {8'h00, 8'(l1tt_pkg::LINKS), 8'(l1tt_pkg::QUEUE_DEPTH), 8'(ENGINES)};
        REG_STATUS:      small_word = {4'h0, link_codes, 8'h00, tx_phase_found, pll_locked, tx_in_reset,
                                       pipe_in_reset, is_set, armed, active_bank, commit_busy};
        REG_READ_OFFSET: small_word = {25'h0, read_offset};
        REG_TIMELINE:    small_word = {11'h0, tl_phase, 4'h0, tl_event};
        REG_TX_TYPE:     small_word = {16'h0, board_id, 4'h0, tx_type};
        REG_IRQ_MASK:    small_word = {26'h0, irq_mask};
        default:         small_word = '0;
      endcase
    end else if (hit_link) begin
      case (link_offset)
        3'd0:    small_word = link_status_reg[link];
        3'd1:    small_word = {27'h0, arrival_offset[link]};
        3'd2:    small_word = {24'h0, source_id[link]};
        default: small_word = '0;
      endcase
    end
    if (status != STATUS_DONE) small_word = '0;
  end

  // answer: writes in the next cycle, reads after the counter mux
  localparam int READ_LATENCY = 4;

  logic                    write_done;
  logic [7:0]              write_status;
  logic [READ_LATENCY-1:0] read_stage;
  logic [READ_LATENCY-1:0] counter_stage;
  logic [7:0]              read_status [READ_LATENCY];
  logic [31:0]             read_word [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_done <= 1'b0;
      read_stage <= '0;
    end else begin
      write_done <= rb_req && rb_we;
      read_stage <= {read_stage[READ_LATENCY-2:0], rb_req && !rb_we};
    end
    write_status   <= status;
    read_status[0] <= status;
    read_word[0]   <= small_word;
    counter_stage  <= {counter_stage[READ_LATENCY-2:0], hit_counter};
    for (int s = 1; s < READ_LATENCY; s++) begin
      read_status[s] <= read_status[s-1];
      read_word[s]   <= read_word[s-1];
    end
  end

  assign rb_ack    = write_done || read_stage[READ_LATENCY-1];
  assign rb_status = write_done ? write_status : read_status[READ_LATENCY-1];
  assign rb_rdata  = counter_stage[READ_LATENCY-1] ? counter_word : read_word[READ_LATENCY-1];

endmodule
