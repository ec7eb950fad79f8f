// Receive link: framing, delay training, lock, checks and the alignment ring of one input link
//
// Words from the capture FIFO go through a gearbox that cuts 12 bits per pair
// at the current bit position, so every output is one 36-bit slot. We hunt for
// the header one bit position at a time, follow a candidate for a whole frame
// and keep the position once its CRC is good. The input delays are then
// trained on the headers before the link may lock. Frames are written into a
// ring of 32 events by 16 slots in one EBR, and the ring is read at the local
// event so that every link releases slot s in phase s + RX_REL_LAT.
module rx_link
  import l1tt_pkg::*;
#(
  parameter int RESET_TAP = 64
) (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [2:0]  rx_pair,

  input  logic        clk,
  input  logic        rst,
  input  timeline_t   tl_next,
  input  logic [7:0]  source_id,

  output logic        frame_good,
  output logic [11:0] frame_event,

  output logic        rel_start,
  output logic [1:0]  rel_status,
  output logic        rel_valid,
  output logic [35:0] rel_stub,
  output logic [3:0]  rel_slot,
  output logic        next_start,
  output logic [1:0]  next_status,

  output logic        locked,
  output logic [31:0] status_reg,
  output logic [1:0][31:0] train_reg,
  input  logic [31:0] train_ctrl,

  output logic        inc_frames,
  output logic        inc_crc_err,
  output logic        inc_lock_loss,
  output logic        inc_align_err,
  output logic        inc_test_err,
  output logic        inc_stub,
  output logic        inc_event_data
);

  // own timeline copy
  /* verilator lint_off UNUSEDSIGNAL */
  timeline_t   tl_now;            // armed and is_set unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] tl_event;
  logic [4:0]  tl_phase;

  always_ff @(posedge clk) tl_now <= tl_next;

  assign tl_event = tl_now.event_number;
  assign tl_phase = tl_now.phase;

  localparam int HEADER_TIMEOUT = 40;
  // A stopped clock must show as code 01 at a release at most two event
  // periods after the stop. Words arrive every 1.3 cycles, the FIFO adds about
  // four, and the next phase 0 can be 32 cycles away, so the detector may wait
  // 24 cycles at most, not the 64 the lock rules name.
  localparam int CLOCK_TIMEOUT  = 24;
  localparam int LOCK_HEADERS   = 4;
  localparam int RELEASE_MARGIN = 8;

  typedef enum logic [1:0] {
    ENTRY_EMPTY    = 2'd0,
    ENTRY_GOOD     = 2'd1,
    ENTRY_BAD      = 2'd2,
    ENTRY_MISMATCH = 2'd3
  } entry_state_t;

  // linear parts of the CRC, so the register and the data terms can be split
  function automatic logic [9:0] crc_state_term(input logic [9:0] crc);
    return crc10_word36(crc, 36'd0, 36);
  endfunction

  function automatic logic [9:0] crc_data_term(input logic [35:0] word);
    return crc10_word36(10'd0, word, 36);
  endfunction

  // capture and FIFO
  logic        fifo_valid;
  logic [23:0] fifo_word;
  logic [2:0]  delay_move, delay_loadn, delay_direction;

  rx_capture #(.RESET_TAP(RESET_TAP)) capture (
    .rx_clk(rx_clk),
    .rx_rst(rx_rst),
    .rx_pair(rx_pair),
    .delay_move(delay_move),
    .delay_loadn(delay_loadn),
    .delay_direction(delay_direction),
    .clk(clk),
    .rst(rst),
    .word_valid(fifo_valid),
    .word(fifo_word)
  );

  logic        word_valid;
  logic [23:0] word;

  always_ff @(posedge clk) begin
    if (rst) word_valid <= 1'b0;
    else     word_valid <= fifo_valid;
    word <= fifo_word;
  end

  // clock activity
  logic [6:0] idle_cycles;
  logic       clock_active;
  logic       clock_stopped;

  assign clock_stopped = clock_active && !word_valid && idle_cycles == 7'(CLOCK_TIMEOUT - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_cycles  <= '0;
      clock_active <= 1'b0;
    end else if (word_valid) begin
      idle_cycles  <= '0;
      clock_active <= 1'b1;
    end else begin
      if (idle_cycles != 7'(CLOCK_TIMEOUT)) idle_cycles <= idle_cycles + 1'b1;
      if (clock_stopped) clock_active <= 1'b0;
    end
  end

  // gearbox, 8 bits a pair in, 12 out
  //
  // The bit count and the shift are registered in the cycle a word enters, and
  // the chunk is cut from the shift register one cycle later, so the 8:1 bit
  // mux starts from flops. A slip drops the oldest bit of the next word.
  logic [4:0]  fill, fill_sum;
  logic [3:0]  gear_pos, gear_pos_next, want_pos;
  logic        slip_pending;
  logic        slip;
  logic        emit;
  logic        cut;
  logic [2:0]  cut_shift;
  logic [3:0]  cut_pos;
  logic [11:0] chunk [3];

  assign slip          = word_valid && slip_pending;
  assign fill_sum      = fill + (word_valid ? 5'd8 : 5'd0) - (slip ? 5'd1 : 5'd0);
  assign emit          = fill_sum >= 5'd12;
  assign gear_pos_next = !slip ? gear_pos : gear_pos == 4'd11 ? 4'd0 : gear_pos + 1'b1;

  for (genvar p = 0; p < 3; p++) begin : g_pair
    logic [18:0] gear;
    logic [7:0]  new_bits;

    for (genvar c = 0; c < 4; c++) begin : g_capture
      assign new_bits[7-2*c -: 2] = word[23-6*c-2*p -: 2];
    end

    // the shift in three mux stages, which map better than an 8:1 mux a bit
    logic [14:0] by_four;
    logic [12:0] by_two;

    assign by_four  = cut_shift[2] ? gear[18:4] : gear[14:0];
    assign by_two   = cut_shift[1] ? by_four[14:2] : by_four[12:0];
    assign chunk[p] = cut_shift[0] ? by_two[12:1] : by_two[11:0];

    always_ff @(posedge clk) if (word_valid) gear <= {gear[10:0], new_bits};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill         <= '0;
      gear_pos     <= '0;
      slip_pending <= 1'b0;
      cut          <= 1'b0;
    end else begin
      fill         <= emit ? fill_sum - 5'd12 : fill_sum;
      gear_pos     <= gear_pos_next;
      slip_pending <= gear_pos_next != want_pos;
      cut          <= emit;
    end
    cut_shift <= 3'(fill_sum - 5'd12);
    cut_pos   <= gear_pos_next;
  end

  logic        slot_valid_b;
  logic [35:0] slot_b;
  logic [3:0]  slot_pos_b;

  always_ff @(posedge clk) begin
    if (rst) slot_valid_b <= 1'b0;
    else     slot_valid_b <= cut;
    for (int k = 0; k < 3; k++)
      slot_b[35-12*k -: 12] <= {chunk[0][11-4*k -: 4], chunk[1][11-4*k -: 4], chunk[2][11-4*k -: 4]};
    slot_pos_b <= cut_pos;
  end

  // sync and CRC terms ahead of the frame logic
  logic        slot_valid;
  logic [35:0] slot;
  logic [3:0]  slot_pos;
  logic        slot_sync;
  logic [9:0]  slot_crc_term;
  logic [9:0]  slot_header_crc;

  always_ff @(posedge clk) begin
    if (rst) slot_valid <= 1'b0;
    else     slot_valid <= slot_valid_b;
    slot            <= slot_b;
    slot_pos        <= slot_pos_b;
    slot_sync       <= slot_b[35:28] == SYNC;
    slot_crc_term   <= crc_data_term(slot_b);
    slot_header_crc <= crc10_word36(10'h3FF, slot_b, 26);
  end

  // frame state
  logic        framed;
  logic        in_frame;
  logic [3:0]  slot_index;
  logic [3:0]  hunt_slots;
  logic [2:0]  good_headers;
  logic        bad_header;
  logic [11:0] expected;
  logic [5:0]  since_header;

  logic [1:0]  frame_type;
  logic [11:0] header_event;
  logic [9:0]  header_crc;
  logic        header_sync;
  logic        header_locked;
  logic [9:0]  crc_advanced;
  logic [9:0]  crc_so_far;
  logic        header_event_ok;
  logic [4:0]  entry_index;

  logic        header_here;
  logic        body_here;
  logic        complete;
  logic        timeout;
  logic [9:0]  crc_final;
  logic        crc_ok;
  logic        event_ok;
  logic [11:0] entry_event;
  logic [11:0] expected_next;

  assign header_here = slot_valid && !in_frame && (framed ? 1'b1 : slot_pos == want_pos && slot_sync);
  assign body_here   = slot_valid && in_frame;
  assign complete    = body_here && slot_index == 4'd15;
  assign timeout     = framed && !header_here && !complete && since_header == 6'(HEADER_TIMEOUT - 1);
  assign crc_final   = crc_advanced ^ slot_crc_term;

  // the header and the stub slots share the advance by one slot
  assign crc_so_far  = in_frame ? crc_final : slot_header_crc;
  assign crc_ok      = header_sync && crc_final == header_crc;
  assign event_ok    = header_event_ok;
  assign entry_event = locked ? expected : slot[25:14];

  // input delay training
  logic       training;
  logic       train_restart;
  logic       frame_found;
  logic [2:0] header_match;

  // registered to keep the CRC compare off the training controller
  always_ff @(posedge clk)
    frame_found <= !rst && complete && !framed && crc_ok && !clock_stopped && !train_restart;

  assign header_match = {slot[25:24] == expected[11:10] && slot[15:14] == expected[1:0],
                         slot[31:28] == SYNC[3:0] && slot[19:16] == expected[5:2],
                         slot[35:32] == SYNC[7:4] && slot[23:20] == expected[9:6]};

  rx_train #(.RESET_TAP(RESET_TAP)) train (
    .clk(clk),
    .rst(rst),
    .clock_active_in(clock_active),
    .framed_in(framed),
    .frame_found_in(frame_found),
    .header_seen_in(header_here),
    .header_match_in(header_match),
    .frame_end_in(complete),
    .control_in(train_ctrl),
    .training(training),
    .restart(train_restart),
    .delay_move(delay_move),
    .delay_loadn(delay_loadn),
    .delay_direction(delay_direction),
    .taps_reg(train_reg[0]),
    .eyes_reg(train_reg[1])
  );

  // one incrementer for every update of the expected event number
  assign expected_next = (framed && (training || locked) ? expected : header_event) + 1'b1;

  // cycle stamp for the lead, free running
  logic [11:0] cycle_count;

  always_ff @(posedge clk) begin
    if (rst) cycle_count <= '0;
    else     cycle_count <= cycle_count + 1'b1;
  end

  // ring and entry records
  logic [35:0] ring [512];
  logic        ring_write;
  logic [8:0]  ring_write_addr;
  logic [35:0] ring_write_data;

  // The low five bits of the event number are the entry's address, so only
  // the upper seven are kept, and of the type only whether it is data.
  logic [11:0] entry_header [32];
  logic [11:0] entry_stamp [32];
  logic [1:0]  entry_outcome [32];
  logic [31:0] entry_written;

  logic        state_write;
  logic [4:0]  state_write_index;
  entry_state_t state_write_value;

  // frame outcome, decided in the cycle of slot 15
  entry_state_t outcome;

  always_comb begin
    if (!crc_ok)                      outcome = ENTRY_BAD;
    else if (locked && !event_ok)     outcome = ENTRY_MISMATCH;
    else                              outcome = ENTRY_GOOD;
  end

  logic test_slot;
  logic [35:0] test_word;

  assign test_slot = body_here && header_locked && header_sync &&
                     (frame_type == FRAME_COUNTER || frame_type == FRAME_IDENTITY);
  assign test_word = frame_type == FRAME_COUNTER ? {20'd0, header_event, slot_index}
                                                 : {20'hA5C3E, 8'h00, source_id};

  logic lose_lock;
  assign lose_lock = locked && (clock_stopped ||
                                (bad_header && ((complete && outcome != ENTRY_GOOD) || timeout)));

  logic [1:0] last_type;

  always_ff @(posedge clk) begin
    ring_write        <= 1'b0;
    state_write       <= 1'b0;
    frame_good        <= 1'b0;
    inc_frames        <= 1'b0;
    inc_crc_err       <= 1'b0;
    inc_lock_loss     <= !rst && (lose_lock || (locked && train_restart));
    inc_test_err      <= !rst && test_slot && slot != test_word;

    // ring write
    if (header_here || body_here) begin
      ring_write      <= 1'b1;
      ring_write_addr <= header_here ? {entry_event[4:0], 4'd0} : {entry_index, slot_index};
      ring_write_data <= slot;
    end

    if (rst || clock_stopped || train_restart) begin
      framed       <= 1'b0;
      in_frame     <= 1'b0;
      hunt_slots   <= '0;
      good_headers <= '0;
      bad_header   <= 1'b0;
      locked       <= 1'b0;
      since_header <= '0;
    end else begin
      if (framed && !header_here && since_header != 6'(HEADER_TIMEOUT - 1))
        since_header <= since_header + 1'b1;

      // hunting for a header at the current bit position
      if (slot_valid && !in_frame && !framed && slot_pos == want_pos && !slot_sync) begin
        hunt_slots <= hunt_slots + 1'b1;
        if (hunt_slots == 4'd15) want_pos <= want_pos == 4'd11 ? 4'd0 : want_pos + 1'b1;
      end

      if (header_here || body_here) crc_advanced <= crc_state_term(crc_so_far);

      // header
      if (header_here) begin
        in_frame          <= 1'b1;
        slot_index        <= 4'd1;
        since_header      <= '0;
        hunt_slots        <= '0;
        frame_type        <= slot[27:26];
        header_event      <= slot[25:14];
        header_crc        <= slot[9:0];
        header_sync       <= slot_sync;
        header_locked     <= locked;
        header_event_ok   <= slot[25:14] == expected;
        entry_index       <= entry_event[4:0];
        state_write       <= 1'b1;
        state_write_index <= entry_event[4:0];
        state_write_value <= ENTRY_EMPTY;
      end

      // stub slots
      if (body_here) begin
        slot_index <= slot_index + 1'b1;
      end

      // end of frame
      if (complete) begin
        in_frame          <= 1'b0;
        state_write       <= 1'b1;
        state_write_index <= entry_index;
        state_write_value <= outcome;
        inc_frames        <= crc_ok;
        inc_crc_err       <= locked && !crc_ok;
        if (crc_ok) last_type <= frame_type;

        if (!framed) begin
          if (crc_ok) begin
            framed       <= 1'b1;
            good_headers <= 3'd1;
            expected     <= expected_next;
          end else begin
            want_pos     <= want_pos == 4'd11 ? 4'd0 : want_pos + 1'b1;
          end
        end else if (training) begin
          expected     <= expected_next;
          good_headers <= '0;
        end else if (!locked) begin
          expected <= expected_next;
          if (crc_ok && event_ok) begin
            good_headers <= good_headers + 1'b1;
            if (good_headers == 3'(LOCK_HEADERS - 1)) begin
              locked     <= 1'b1;
              bad_header <= 1'b0;
              frame_good <= 1'b1;
            end
          end else if (crc_ok) begin
            good_headers <= 3'd1;
          end else begin
            framed       <= 1'b0;
            good_headers <= '0;
          end
        end else begin
          expected   <= expected_next;
          bad_header <= outcome != ENTRY_GOOD;
          frame_good <= outcome == ENTRY_GOOD;
          if (lose_lock) begin
            locked       <= 1'b0;
            framed       <= 1'b0;
            good_headers <= '0;
          end
        end
      end

      // header missing for too long
      if (timeout) begin
        since_header <= '0;
        in_frame     <= 1'b0;
        inc_crc_err  <= locked;
        if (in_frame) begin
          state_write       <= 1'b1;
          state_write_index <= entry_index;
          state_write_value <= ENTRY_BAD;
        end
        if (locked) begin
          expected   <= expected_next;
          bad_header <= 1'b1;
          if (lose_lock) begin
            locked       <= 1'b0;
            framed       <= 1'b0;
            good_headers <= '0;
          end
        end else begin
          framed       <= 1'b0;
          good_headers <= '0;
        end
      end
    end

    if (rst) begin
      want_pos  <= '0;
      last_type <= FRAME_IDLE;
    end
    frame_event <= header_event;
  end

  // entry records in LUT RAM, the completion cycle is the cycle of frame_good
  always_ff @(posedge clk) begin
    if (header_here) entry_header[entry_event[4:0]] <= {entry_event[11:5], slot[27:26] == FRAME_DATA, slot[13:10]};
  end

  always_ff @(posedge clk) begin
    if (complete) entry_stamp[entry_index] <= cycle_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (ring_write) ring[ring_write_addr] <= ring_write_data;
  end

  // release, examined at phase 0 and decided in phase 1
  logic [4:0]  release_index;
  logic        examine;
  logic [1:0]  exam_state;
  logic [11:0] exam_header;
  logic [11:0] exam_stamp;
  logic [11:0] exam_now;
  logic [11:5] exam_event;
  logic        exam_locked;
  logic        exam_valid;

  assign release_index = tl_event[4:0];
  assign examine       = tl_phase == 5'd0;

  // The entry state is kept as an outcome in LUT RAM and a flag per entry
  // that a state write sets and the examination or a reset clears. An entry
  // without the flag reads as empty.
  always_ff @(posedge clk) begin
    if (state_write) entry_outcome[state_write_index] <= state_write_value;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (rst)
        entry_written[i] <= 1'b0;
      else if (state_write && state_write_index == 5'(i))
        entry_written[i] <= 1'b1;
      else if (examine && release_index == 5'(i))
        entry_written[i] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    exam_valid <= examine;
    if (examine) begin
      exam_state  <= entry_written[release_index] ? entry_outcome[release_index] : ENTRY_EMPTY;
      exam_header <= entry_header[release_index];
      exam_stamp  <= entry_stamp[release_index];
      exam_now    <= cycle_count;
      exam_event  <= tl_event[11:5];
      exam_locked <= locked;
    end
  end

  logic [11:0] lead;
  logic        exam_match;
  logic [1:0]  decision;
  logic        release_data;
  logic [3:0]  release_count;
  logic [7:0]  lead_bx;
  logic [1:0]  last_status;

  assign lead       = exam_now - exam_stamp;
  assign exam_match = exam_header[11:5] == exam_event;

  always_comb begin
    if (!exam_locked)
      decision = LINK_ACQUIRING;
    else if (exam_match && exam_state == ENTRY_GOOD && lead >= 12'(RELEASE_MARGIN))
      decision = LINK_LOCKED;
    else if (exam_match && exam_state == ENTRY_BAD)
      decision = LINK_CRC_ERROR;
    else
      decision = LINK_ALIGN_ERR;
  end

  always_ff @(posedge clk) begin
    inc_align_err  <= 1'b0;
    inc_event_data <= 1'b0;
    if (rst) begin
      last_status  <= LINK_ACQUIRING;
      lead_bx      <= '0;
    end else if (exam_valid) begin
      last_status    <= decision;
      inc_align_err  <= decision == LINK_ALIGN_ERR;
      inc_event_data <= decision == LINK_LOCKED && exam_header[4];
      if (exam_match && exam_state == ENTRY_GOOD)
        lead_bx <= lead[11:9] != 3'd0 ? 8'hFF : lead[8:1];
    end
  end

  // slot read, EBR then two register stages
  logic        read_valid_1, read_valid_2;
  logic [3:0]  read_slot_1, read_slot_2;
  logic [35:0] ring_data, ring_data_2;

  // A link reset that starts while an event is being released must not cut
  // that event short, so the reset clears the release decision only outside
  // the slot reads. The next examination finds the link unlocked anyway.
  always_ff @(posedge clk) begin
    if (exam_valid) begin
      release_data  <= !rst && decision == LINK_LOCKED && exam_header[4];
      release_count <= exam_header[3:0];
    end else if (rst && !read_valid_2) begin
      release_data  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    ring_data <= ring[{release_index, tl_phase[3:0]}];
  end

  always_ff @(posedge clk) begin
    read_valid_1 <= !tl_phase[4];
    read_slot_1  <= tl_phase[3:0];
    read_valid_2 <= read_valid_1;
    read_slot_2  <= read_slot_1;
    ring_data_2  <= ring_data;

    next_start <= read_valid_1 && read_slot_1 == 4'd0;
    rel_start  <= next_start;
    rel_slot  <= read_slot_2;
    rel_valid <= read_valid_2 && release_data && read_slot_2 != 4'd0 && read_slot_2 <= release_count;
    rel_stub  <= read_valid_2 && release_data && read_slot_2 != 4'd0 && read_slot_2 <= release_count
                 ? ring_data_2 : '0;
    if (read_valid_2 && read_slot_2 == 4'd0) rel_status <= last_status;
  end

  // the status that rel_status takes with the next rel_start
  assign next_status = last_status;

  assign inc_stub = rel_valid;

  assign status_reg = {8'd0, lead_bx, 4'd0, gear_pos, 2'd0, clock_active, locked,
                       last_type, last_status};

endmodule
