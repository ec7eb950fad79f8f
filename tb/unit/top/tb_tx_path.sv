// Mergers and transmit links against the output frame rules, on the ECP5 models
`timescale 1ps/1ps
module tb_tx_path;
  import l1tt_pkg::*;

  parameter int ENGINES = 13;
  // first bit at the pins after the core edge of (E+4, 0), in ps
  parameter int FRAME_DELAY_PS = 39583;
  parameter int EVENTS = 64;

  localparam int GROUP_0 = 6;
  localparam int GROUP_1 = ENGINES - 6;

  // planted fault for the check of the checks: 1 flips one seed bit in the
  // expected frames, 2 moves the expected frame start by one tx cycle
  int fault;

  // clocks and resets
  logic ref_clk = 1'b0;
  logic reset_n = 1'b0;
  always #12500 ref_clk = !ref_clk;

  logic clk, core_locked, tx_eclk, tx_sclk, tx_align, hram_clk, hram_clk90, hram_locked;
  logic core_rst, tx_rst, hram_rst;
  logic [5:0] rx_rst;
  logic tx_reset_req = 1'b0;

  l1tt_clocks u_clocks (
    .ref_clk, .tx_align, .core_clk(clk), .core_locked, .tx_eclk, .tx_sclk,
    .hram_clk, .hram_clk90, .hram_locked
  );

  l1tt_resets u_resets (
    .reset_n, .core_locked, .hram_locked,
    .core_clk(clk), .rx_clk({6{clk}}), .tx_clk(tx_sclk), .hram_clk,
    .rx_request(6'd0), .tx_request(tx_reset_req),
    .core_rst, .rx_rst, .tx_rst, .hram_rst
  );

  // timeline
  logic [11:0] tl_event;
  logic [4:0]  tl_phase;
  logic [4:0]  phase_next;
  realtime     phase0_time [4096];

  assign phase_next = core_rst ? 5'd0 : tl_phase + 5'd1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tl_event <= '0;
      tl_phase <= '0;
    end else begin
      tl_phase <= tl_phase + 5'd1;
      if (tl_phase == 5'd31) tl_event <= tl_event + 12'd1;
    end
  end

  // the core edge that begins phase 0
  always @(posedge clk) if (!core_rst && tl_phase == 5'd31) phase0_time[12'(tl_event + 1)] = $realtime;

  // Pipeline reset and event liveness as the core keeps them. An event dies
  // if the reset is high in any cycle from its phase 0 to the last cycle
  // before its frame starts.
  logic pipe_rst = 1'b0;
  logic [4095:0] live;
  logic [4095:0] dead = '1;

  always_ff @(posedge clk) begin
    if (core_rst) live <= '0;
    else begin
      if (tl_phase == 5'd0) live[tl_event] <= !pipe_rst;
      if (pipe_rst) live <= '0;
    end
  end

  always @(posedge clk) if (!core_rst) begin
    if (tl_phase == 5'd0) dead[tl_event] = 1'b0;
    if (pipe_rst) for (int d = 0; d < 4; d++) dead[12'(tl_event - 12'(d))] = 1'b1;
  end

  logic [3:0] tx_type = 4'd0;
  logic [7:0] board_id = 8'h5A;

  // engines
  function automatic logic [3:0] count_of(input int e, input int ev);
    int h;
    h = (ev * 7 + e * 13 + (ev / 5) * 3) % 17;
    if (ev % 9 == 4) return 4'd11;
    return h > 11 ? 4'd0 : 4'(h);
  endfunction

  function automatic logic [3:0] trunc_of(input int e, input int ev);
    return 4'(((ev * 5 + e) % 11 == 0) ? 8 : 0) | 4'(((ev + e * 3) % 13 == 0) ? 4 : 0)
         | 4'(((ev * 3 + e) % 7 == 0) ? 2 : 0);
  endfunction

  function automatic logic [63:0] seed_of(input int e, input int index, input int ev);
    return {4'(e), 3'(index % 6), 4'(index + 1), 3'(ev % 6), 4'(ev % 15 + 1), 12'(ev * 37 + e),
            12'(index * 291 + ev), 10'(e * 77), 12'(ev ^ (index << 4))};
  endfunction

  logic [ENGINES-1:0]              seeds_ready;
  logic [ENGINES-1:0][3:0]         seed_count, trunc, seed_index;
  logic [ENGINES-1:0][63:0]        seed_data;
  logic [11:0] ready_event;
  assign ready_event = tl_event - 12'd2;

  logic [ENGINES-1:0][11:0] engine_event;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      seeds_ready[e] <= 1'b0;
      if (!pipe_rst && !core_rst && tl_phase == 5'd24) begin
        seeds_ready[e]  <= 1'b1;
        engine_event[e] <= ready_event;
        seed_count[e]   <= count_of(e, int'(ready_event));
        trunc[e]        <= trunc_of(e, int'(ready_event));
      end
      seed_data[e] <= seed_of(e, int'(seed_index[e]), int'(engine_event[e]));
    end
  end

  // mergers
  logic [1:0]        start_toggle, start_idle;
  logic [1:0][1:0]   start_bank;
  logic [1:0][63:0]  start_header;
  logic [1:0][5:0]   rd_addr;
  logic [1:0][63:0]  rd_data;
  logic [1:0][7:0]   inc_sent, inc_truncated;
  logic [11:0]       event_status;
  logic              phase_found;
  logic [1:0]        tx_clk;
  logic [7:0]        tx_data;

  assign event_status = {ready_event, 2'b00} ^ 12'h9C3;

  l1tt_merger #(.LINK(0), .GROUP(GROUP_0)) u_merger_0 (
    .clk, .rst(core_rst), .pipe_rst, .tl_event, .tl_phase, .phase_next,
    .event_live(live[ready_event]), .event_bank(ready_event[0]), .event_status,
    .tx_type(tx_type[1:0]), .board_id,
    .seeds_ready(seeds_ready[5:0]), .seed_count(seed_count[5:0]), .trunc(trunc[5:0]),
    .seed_index(seed_index[5:0]), .seed_data(seed_data[5:0]),
    .inc_sent(inc_sent[0]), .inc_truncated(inc_truncated[0]),
    .start_toggle(start_toggle[0]), .start_bank(start_bank[0]),
    .start_idle(start_idle[0]), .start_header(start_header[0]),
    .rd_clk(tx_sclk), .rd_addr(rd_addr[0]), .rd_data(rd_data[0])
  );

  l1tt_merger #(.LINK(1), .GROUP(GROUP_1)) u_merger_1 (
    .clk, .rst(core_rst), .pipe_rst, .tl_event, .tl_phase, .phase_next,
    .event_live(live[ready_event]), .event_bank(ready_event[0]), .event_status,
    .tx_type(tx_type[3:2]), .board_id,
    .seeds_ready(seeds_ready[ENGINES-1:6]), .seed_count(seed_count[ENGINES-1:6]),
    .trunc(trunc[ENGINES-1:6]),
    .seed_index(seed_index[ENGINES-1:6]), .seed_data(seed_data[ENGINES-1:6]),
    .inc_sent(inc_sent[1]), .inc_truncated(inc_truncated[1]),
    .start_toggle(start_toggle[1]), .start_bank(start_bank[1]),
    .start_idle(start_idle[1]), .start_header(start_header[1]),
    .rd_clk(tx_sclk), .rd_addr(rd_addr[1]), .rd_data(rd_data[1])
  );

  l1tt_tx u_tx (
    .clk, .rst(core_rst), .phase_odd(tl_phase[0]),
    .tx_sclk, .tx_eclk, .tx_rst, .tx_align, .phase_found,
    .start_toggle, .start_bank, .start_idle, .start_header,
    .rd_addr, .rd_data, .tx_clk, .tx_data
  );

  // reference frames
  function automatic logic [15:0] crc16(input logic [767:0] frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 767; i >= 0; i--) begin
      if (i >= 704 && i < 720) continue;   // the CRC field itself
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ frame[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // type at each event's seeds-ready cycle
  logic [1:0] type_at [2][4096];

  always @(posedge clk) if (!core_rst && tl_phase == 5'd25) begin
    type_at[0][ready_event] = tx_type[1:0];
    type_at[1][ready_event] = tx_type[3:2];
  end

  function automatic logic [767:0] expected_frame(input int link, input int ev);
    logic [767:0] frame;
    logic [63:0] header;
    int first, group, pointer, total, taken_count;
    int left [8];
    int taken [8];
    logic [3:0] flags;
    logic [1:0] kind;
    logic idle;

    first = link == 0 ? 0 : 6;
    group = link == 0 ? GROUP_0 : GROUP_1;
    kind  = type_at[link][ev];
    idle  = dead[ev];
    frame = '0;
    header = '0;
    header[63:56] = SYNC;
    header[53:42] = 12'(ev);

    if (kind == 2'b01) begin
      header[55:54] = 2'b01;
      header[41:38] = 4'd11;
      for (int k = 1; k <= 11; k++) begin
        logic [31:0] value;
        value = 32'(ev * 16 + k);
        frame[767 - 64*k -: 64] = {value, ~value};
      end
    end else if (kind == 2'b10) begin
      header[55:54] = 2'b10;
      header[41:38] = 4'd11;
      for (int k = 1; k <= 11; k++)
        frame[767 - 64*k -: 64] = {16'h1D1D, 8'h00, board_id, 24'h000000, 7'h00, 1'(link)};
    end else if (kind == 2'b11 || idle) begin
      header[55:54] = 2'b11;
    end else begin
      total = 0;
      flags = '0;
      for (int g = 0; g < group; g++) begin
        left[g]  = count_of(first + g, ev);
        taken[g] = 0;
        total    = total + left[g];
        flags    = flags | trunc_of(first + g, ev);
      end
      pointer = ev % group;
      taken_count = 0;
      for (int step = 0; step < 11; step++) begin
        int pick;
        pick = -1;
        for (int i = group - 1; i >= 0; i--)
          if (left[(pointer + i) % group] > 0) pick = (pointer + i) % group;
        if (pick >= 0) begin
          taken_count++;
          frame[767 - 64*taken_count -: 64] = seed_of(first + pick, taken[pick], ev);
          taken[pick]++;
          left[pick]--;
          pointer = (pick + 1) % group;
        end
      end
      header[55:54] = 2'b00;
      header[41:38] = 4'(taken_count);
      header[37:26] = {12'(ev), 2'b00} ^ 12'h9C3;
      header[25:23] = flags[3:1];
      header[22]    = total > 11;
      header[21]    = ev[0];
    end
    frame[767 -: 64] = header;
    frame[719:704] = crc16(frame);
    if (fault == 1 && kind == 2'b00 && !idle && frame[703 -: 64] != 0) frame[650] = !frame[650];
    return frame;
  endfunction

  // receivers: four bits per forwarded clock edge
  int errors = 0;
  int frames_checked [2];
  int data_frames [2];
  int idle_frames [2];
  int test_frames [2];
  logic [15:0] last_event [2];
  logic tx_resetting = 1'b0;

  for (genvar m = 0; m < 2; m++) begin : g_rx
    logic [767:0] shift;
    logic         locked = 1'b0;
    int           edges = 0;
    realtime      edge_time [192];
    logic [3:0]   nibble;

    always @(tx_clk[m]) if ($realtime > 0) begin
      nibble = tx_data[4*m +: 4];
      for (int k = 0; k < 191; k++) edge_time[k] = edge_time[k + 1];
      edge_time[191] = $realtime;
      // an edge carries bit j of its column on every pair, pair p at column bit 15-4p-j
      shift = {shift[763:0], nibble};
      edges++;
      if (!locked || edges == 192) check_frame();
    end

    task automatic check_frame();
      logic [767:0] frame;
      logic [767:0] want;
      int ev;
      realtime delay;
      // shift holds 192 nibbles, oldest at the top; nibble n = 4c + j
      for (int n = 0; n < 192; n++) begin
        logic [3:0] bits;
        int c, j;
        bits = shift[767 - 4*n -: 4];
        c = n / 4;
        j = n % 4;
        for (int p = 0; p < 4; p++) frame[767 - (16*c + 4*p + j)] = bits[p];
      end
      if (frame[767:760] !== SYNC || frame[719:704] !== crc16(frame)) begin
        if (locked && !tx_resetting) begin
          $display("%t link %0d: frame lost (sync %h)", $realtime, m, frame[767:760]);
          errors++;
        end
        locked = 1'b0;
        edges = 0;
        return;
      end
      locked = 1'b1;
      edges = 0;
      ev = int'(frame[757:746]);
      want = expected_frame(m, ev);
      // first bit starts half a bit before the first clock edge
      delay = edge_time[0] - 1042 - phase0_time[12'(ev + 4)];
      if (fault == 2) delay = delay + 8333;
      if (delay < FRAME_DELAY_PS - 100 || delay > FRAME_DELAY_PS + 100) begin
        $display("%t link %0d event %0d: frame starts %0t ps after (E+4, 0), expected %0d",
                 $realtime, m, ev, delay, FRAME_DELAY_PS);
        errors++;
      end
      if (frame !== want) begin
        $display("%t link %0d event %0d: frame differs", $realtime, m, ev);
        for (int w = 0; w < 12; w++)
          if (frame[767 - 64*w -: 64] != want[767 - 64*w -: 64])
            $display("  word %0d: got %h want %h", w, frame[767 - 64*w -: 64], want[767 - 64*w -: 64]);
        errors++;
      end
      if (last_event[m] != 16'hFFFF && 12'(last_event[m] + 1) != 12'(ev) && !tx_resetting) begin
        $display("%t link %0d: event %0d follows %0d", $realtime, m, ev, last_event[m]);
        errors++;
      end
      last_event[m] = 16'(ev);
      frames_checked[m]++;
      case (frame[759:758])
        2'b00: data_frames[m]++;
        2'b11: idle_frames[m]++;
        default: test_frames[m]++;
      endcase
    endtask
  end

  // returns just after the edge that begins the given cycle
  int slips = 0;
  always @(posedge clk) if (tx_align) slips++;

  task automatic wait_phase(input int ev, input int phase);
    do begin
      @(posedge clk);
      #1000;
    end while (!(tl_event == 12'(ev) && tl_phase == 5'(phase)));
  endtask

  initial begin
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    last_event[0] = 16'hFFFF;
    last_event[1] = 16'hFFFF;
    frames_checked = '{0, 0};
    data_frames = '{0, 0};
    idle_frames = '{0, 0};
    test_frames = '{0, 0};
    #200000 reset_n = 1'b1;
    wait (!core_rst);

    // test frames on both links, then idle, then data again
    wait_phase(14, 5);
    tx_type = 4'b1001;
    wait_phase(17, 5);
    tx_type = 4'b1111;
    wait_phase(18, 5);
    tx_type = 4'b0000;

    // pipeline reset in mid-traffic
    wait_phase(26, 13);
    pipe_rst = 1'b1;
    repeat (16) @(posedge clk);
    #1000 pipe_rst = 1'b0;

    // transmit reset: pins low, then frames again from a frame boundary
    wait_phase(38, 7);
    tx_resetting = 1'b1;
    tx_reset_req = 1'b1;
    repeat (16) @(posedge clk);
    #1000 tx_reset_req = 1'b0;
    wait_phase(43, 0);
    tx_resetting = 1'b0;

    wait_phase(EVENTS, 0);
    $display("link 0: %0d frames (%0d data, %0d idle, %0d test), link 1: %0d frames (%0d data, %0d idle, %0d test)",
             frames_checked[0], data_frames[0], idle_frames[0], test_frames[0],
             frames_checked[1], data_frames[1], idle_frames[1], test_frames[1]);
    $display("ALIGNWD pulses: %0d", slips);
    if (!phase_found) begin
      $display("divider phase never found");
      errors++;
    end
    if (frames_checked[0] < EVENTS - 12 || frames_checked[1] < EVENTS - 12 ||
        data_frames[0] < 20 || idle_frames[0] < 4 || test_frames[0] < 3) begin
      $display("too few frames of some kind");
      errors++;
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
