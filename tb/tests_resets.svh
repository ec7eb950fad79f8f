// Resets from a power-up state, a pipeline reset during the frame build, timeline sets in traffic

import "DPI-C" function int tbm_spy_frames(input int event_number, input int how, input int status, input int bank);
import "DPI-C" function longint tbm_spy_frame_word(input int out_link, input int word);

// ------------------------------------------------------------------
// probes

// last cycle of the old timeline at the units, the new position and the
// link that loaded it, for each load
int timeline_loads = 0;
int timeline_load_link;
int timeline_load_old;
int timeline_load_new;

always @(negedge dut.core_clk) begin
  if (dut.u_core.u_timeline.load) begin
    timeline_load_old = int'(dut.u_core.u_timeline.position);
    timeline_load_new = int'(dut.u_core.u_timeline.hit_position);
    timeline_load_link = -1;
    for (int n = 5; n >= 0; n--) if (dut.u_core.u_timeline.good_q[n]) timeline_load_link = n;
    timeline_loads++;
  end
end

// ------------------------------------------------------------------
// power-up state

// A copy with bit 3 of its slot field set. ORed into the copies that a port
// takes, it changes the slot fields of their seeds and nothing that decides
// which pairs pass, so every seed of that port shows it.
localparam logic [41:0] STRAY_COPY = 42'h008_0000_0000;
localparam logic [39:0] STRAY_QUEUE_WORD = 40'h08_0000_0000;

string powerup_case = "both";

// Deposits made 1 ps after time 0, after the RTL's own initial blocks and
// before the first clock edge, while the reset pin is low. +powerup=word puts
// the stray word into word 0 of queue 0 of engine 4's outer port. With
// +powerup=state the reset registers read 0 and engine 0's inner port has its
// window open, live, with the write pointer of queue 1 at 0 and a copy on
// its broadcast row, so that its own first edge writes word 0. The default
// does both.
initial begin
  string name;
  if ($value$plusargs("test=%s", name) && name == "powerup_state") begin
    void'($value$plusargs("powerup=%s", powerup_case));
    #1;
    if (powerup_case == "word" || powerup_case == "both")
      dut.u_core.g_engine[4].u_engine.u_outer_port.g_queue[0].mem[0] = STRAY_QUEUE_WORD;
    if (powerup_case == "state" || powerup_case == "both") begin
      dut.u_core.pipe_rst_src = 1'b0;
      dut.u_core.pipe_rst = 1'b0;
      dut.u_core.pipe_rst_bcast = 1'b0;
      dut.u_core.g_engine[0].g_slice_reset[0].copy = 1'b0;
      dut.u_core.g_engine[0].g_slice_reset[1].copy = 1'b0;
      dut.u_core.g_engine[0].g_slice_reset[2].copy = 1'b0;
      dut.u_core.g_engine[0].g_slice_reset[3].copy = 1'b0;
      dut.u_core.g_engine[0].g_slice_reset[4].copy = 1'b0;
      dut.u_core.g_engine[0].g_slice_reset[5].copy = 1'b0;
      dut.u_core.g_engine[0].g_slice_reset[6].copy = 1'b0;
      dut.u_core.g_engine[0].g_slice_reset[7].copy = 1'b0;
      dut.u_core.g_engine[0].g_slice_reset[8].copy = 1'b0;
      dut.u_core.g_engine[0].u_engine.u_inner_port.active = 1'b1;
      dut.u_core.g_engine[0].u_engine.u_inner_port.live = 1'b1;
      dut.u_core.g_engine[0].u_engine.u_inner_port.count[1] = '0;
      dut.u_core.g_engine[0].u_engine.u_inner_port.wr_ptr[1] = 4'd0;
      dut.u_core.u_bcast.g_row[0].u_row.out_valid = 3'b010;
      dut.u_core.u_bcast.g_row[0].u_row.out_copy[1] = STRAY_COPY;
      dut.u_core.u_bcast.g_row[0].u_row.out_port[1] = 8'h01;
    end
  end
end

task automatic powerup_words(input string when);
  $display("powerup_state: %s, timeline loaded by link %0d after phase %0d to phase %0d, word 0 of engine 4 outer queue 0 %010x, of engine 0 inner queue 1 %010x", when,
           timeline_load_link, timeline_load_old % 32, timeline_load_new % 32,
           dut.u_core.g_engine[4].u_engine.u_outer_port.g_queue[0].mem[0],
           dut.u_core.g_engine[0].u_engine.u_inner_port.g_queue[1].mem[0]);
endtask

// Every frame after the power-up and after a pin reset with the clocks
// running must equal the model, with seeds from every engine among them
task automatic test_powerup_state();
  longint mismatches_before;
  string seeds;
  if (powerup_case != "word" && powerup_case != "state" && powerup_case != "both")
    fail($sformatf("unknown power-up case %s", powerup_case));
  start_sources(6'h3F);
  bring_up();
  powerup_words("after the power-up reset");
  run_frames(40);
  $display("powerup_state: %0d mismatching frames after the power-up reset", mismatches[0] + mismatches[1]);

  // The pin reset is asserted in phase 24, clear of the release in phases 3
  // to 18, and released at the power-up release's place in the event period,
  // so the timeline load after it meets the sources as after power-up. A pin
  // reset or a load during a release is a case of timeline_set_traffic.
  mismatches_before = mismatches[0] + mismatches[1];
  expect_steady_output = 1'b0;
  expect_all_locked = 1'b0;
  wait_cycle_at(longint'(dut.u_core.tl_event) + 1, 24, 4);
  reset_n = 1'b0;
  wait_until(core_reset_release + $ceil(($realtime + 1.0e6 - core_reset_release) / EVENT_PS) * EVENT_PS);
  reset_n = 1'b1;
  $display("powerup_state: pin reset released at %.0f ps, the power-up reset at %.0f ps", $realtime,
           core_reset_release);
  bring_up();
  powerup_words("after a pin reset");
  run_frames(40);
  $display("powerup_state: %0d mismatching frames after the pin reset", mismatches[0] + mismatches[1] - mismatches_before);

  seeds = "";
  for (int e = 0; e < tbm_engines(); e++) begin
    seeds = {seeds, $sformatf(" %0d", tbm_sum(0, 131 + 8 * e))};
    if (tbm_sum(0, 131 + 8 * e) == 0) fail($sformatf("the model found no seed of engine %0d in the checked events", e));
  end
  $display("powerup_state: case %s, seeds of engines 0 to %0d in the checked events by the model:%s", powerup_case,
           tbm_engines() - 1, seeds);
endtask

// ------------------------------------------------------------------
// pipeline reset during the frame build of a sampled event

// first cycle of the last reset of each merger's pipeline reset copy
int  merger_reset_event [2];
int  merger_reset_phase [2];
int  merger_reset_starts [2] = '{0, 0};
bit  merger_reset_was [2] = '{1'b0, 1'b0};

always @(negedge dut.core_clk) begin
  bit level [2];
  level[0] = dut.u_core.g_merger_reset[0].pipe_rst_copy;
  level[1] = dut.u_core.g_merger_reset[1].pipe_rst_copy;
  for (int m = 0; m < 2; m++) begin
    if (level[m] && !merger_reset_was[m]) begin
      merger_reset_event[m] = int'(dut.u_core.tl_event);
      merger_reset_phase[m] = int'(dut.u_core.tl_phase);
      merger_reset_starts[m]++;
    end
    merger_reset_was[m] = level[m];
  end
end

// frame type sent on each output link, by event
int sent_type [2][4096];

initial foreach (sent_type[m, e]) sent_type[m][e] = -1;

for (genvar m = 0; m < 2; m++) begin : g_sent_type
  always @(out_frames[m]) sent_type[m][int'(out_words[m][0][53:42])] = int'(out_words[m][0][55:54]);
end

// The merger writes the frame words in cycles 94 to 104 and the header in
// 106. A reset that it sees first in cycles 90 to 105 leaves the idle frame
// in the record, and a later one the whole data frame with the sent-idle flag.
localparam int RESET_BUILD_LAST = 105;

function automatic logic [63:0] record_frame_word(input int m, input int w);
  int first;
  first = 220 + 48 * m + 4 * w;
  return {spy_words[first], spy_words[first + 1], spy_words[first + 2], spy_words[first + 3]};
endfunction

function automatic int record_frame_seeds(input int m);
  int seeds;
  seeds = 0;
  for (int w = 1; w < 12; w++) if (record_frame_word(m, w) != 64'd0) seeds++;
  return seeds;
endfunction

// A CONTROL pipeline reset reaches the mergers in the fourth cycle after its
// request cycle. One placement per sampled event, full occupancy so that
// both frames carry seeds.
task automatic test_spy_reset_build();
  int placements [$];
  int targets [$];
  int banks [$];
  int residue;
  int target;
  int seen;
  int records;
  int number;
  int place;
  int flags;
  int count [2];
  int starts_before [2];
  logic [31:0] value;
  logic [63:0] header;
  logic [63:0] model_header;
  bit after;
  for (int c = 90; c <= 107; c++) placements.push_back(c);
  placements.push_back(127);
  tbm_set_source(SOURCE_FULL);
  spy_bring_up();

  residue = 5;
  reg_write(REG_SPY_CONFIG, spy_config(1'b1, residue, 1'b0, 1'b0, 1'b0, 6'h00));
  reg_write(REG_SPY_CONTROL, SPY_START);
  while (2'(dut.u_core.u_spy.state) != 2'b01) @(negedge dut.core_clk);
  target = spy_next_sampled(residue, 3);
  starts_before = merger_reset_starts;

  foreach (placements[k]) begin
    targets.push_back(target);
    banks.push_back(int'(dut.u_core.active_bank));
    host_write_at(target, placements[k] - 4, REG_CONTROL, CONTROL_PIPELINE_RESET);
    while (merger_reset_starts[0] + merger_reset_starts[1] < starts_before[0] + starts_before[1] + 2 * (k + 1)
           && spy_cycle_of(target, int'(dut.u_core.tl_event), int'(dut.u_core.tl_phase)) < placements[k] + 4)
      @(negedge dut.core_clk);
    for (int m = 0; m < 2; m++) begin
      seen = spy_cycle_of(target, merger_reset_event[m], merger_reset_phase[m]);
      $display("spy_reset_build: event %03x, request in cycle %0d, merger %0d pipeline reset from cycle %0d", target,
               placements[k] - 4, m, seen);
      if (merger_reset_starts[m] != starts_before[m] + k + 1 || seen != placements[k])
        fail($sformatf("event %03x: merger %0d pipeline reset from cycle %0d (%0d resets), cycle %0d wanted", target, m,
                       seen, merger_reset_starts[m] - starts_before[m], placements[k]));
    end
    target = (target + 16) & 32'hFFF;
  end

  // the stop after the last header, which the next decision finds
  host_write_at(targets[$], 150, REG_SPY_CONTROL, SPY_STOP);
  spy_wait_stopped(60);
  spy_expect_status(STOPPED_BY_COMMAND, 1'b0);
  reg_read(REG_SPY_RECORDS, value);
  records = int'(value);
  spy_expect_count(records);
  wait_event_seen(longint'(targets[$] + 1), 20);
  stop_traffic();

  for (int slot = 0; slot < records; slot++) begin
    spy_peek_slot(slot);
    number = record_event();
    place = -1;
    foreach (targets[k]) if (targets[k] == number) place = k;
    if (place < 0) begin
      if (slot != 0) fail($sformatf("slot %0d holds event %03x, no placement made there", slot, number));
      spy_check_flagged(slot, number, CAUSE_SAMPLED, slot == records - 1, slot, 0, 0, 2);
      continue;
    end

    // the model's frames, which must both carry seeds
    if (tbm_spy_frames(number, 2, 0, banks[place]) != 0) begin
      fail($sformatf("event %03x: no input frames kept", number));
      continue;
    end
    for (int m = 0; m < 2; m++) begin
      model_header = 64'(tbm_spy_frame_word(m, 0));
      count[m] = int'(model_header[41:38]);
      if (model_header[55:54] != 2'(TYPE_DATA) || count[m] == 0)
        fail($sformatf("event %03x: the model's out %0d frame has type %0d and %0d seeds, a data frame with seeds wanted",
                       number, m, model_header[55:54], count[m]));
    end

    after = placements[place] > RESET_BUILD_LAST;
    if (!after) void'(tbm_spy_frames(number, 1, 0, 0));
    flags = 1 | (banks[place] << 4) | (after ? 6 : 0);
    for (int m = 0; m < 2; m++) begin
      header = record_frame_word(m, 0);
      $display("spy_reset_build: record %0d (event %03x, reset from cycle %0d): out %0d frame of type %0d, count %0d, %0d seed words, sent-idle flag %0d, sent type %0d, model count %0d",
               slot, number, placements[place], m, header[55:54], header[41:38], record_frame_seeds(m),
               header_bit(28 - m), sent_type[m][number], count[m]);
      if (!after && header[55:54] != 2'(TYPE_IDLE))
        fail($sformatf("record %0d (event %03x, reset from cycle %0d): out %0d frame of type %0d, count %0d, %0d seed words, the idle frame expected",
                       slot, number, placements[place], m, header[55:54], header[41:38], record_frame_seeds(m)));
      if (after && header[55:54] != 2'(TYPE_DATA))
        fail($sformatf("record %0d (event %03x, reset from cycle %0d): out %0d frame of type %0d, the whole data frame expected",
                       slot, number, placements[place], m, header[55:54]));
      if (header_bit(28 - m) != after)
        fail($sformatf("record %0d (event %03x, reset from cycle %0d): sent-idle flag %0d of out %0d", slot, number,
                       placements[place], header_bit(28 - m), m));
      if (sent_type[m][number] != TYPE_IDLE)
        fail($sformatf("event %03x: out %0d sent a frame of type %0d, idle expected", number, m, sent_type[m][number]));
    end
    if (!header_bit(26)) fail($sformatf("record %0d (event %03x): pipe_reset clear", slot, number));
    spy_check_flagged(slot, number, CAUSE_SAMPLED, slot == records - 1, slot, 0, flags, slot == records - 1 ? 0 : 2);
    targets[place] = -1;
  end
  foreach (targets[k])
    if (targets[k] >= 0) fail($sformatf("no record of event %03x (reset from cycle %0d)", targets[k], placements[k]));
endtask

// ------------------------------------------------------------------
// timeline set again in traffic

// Six links at lags of 0 to 3 BX, brought up at the default read offset so
// that the first frame start is the one of every run. Each round writes
// READ_OFFSET one BX away from the last and sets the timeline, placed on the
// bus at a phase of its own so that the loading link and the load's phase
// move. Idle frames must come while the pipeline is held, then frames equal
// to the model, with the RTL's checks on. Every link is full, so a release
// sends stubs in all 15 slots. A pin reset in a release and the set after it
// end the test.
task automatic test_timeline_set_traffic();
  int offsets [$];
  int phase;
  int loads_before;
  int idle;
  int moved;
  longint idle_before;
  longint frames_seen;
  logic [31:0] rdata;
  logic [7:0] status;
  int cycles;
  realtime limit;
  offsets = '{40, 41, 42, 43, 44, 43, 42, 41, 40, 39, 38, 39};
  set_offsets({5'd1, 5'd3, 5'd0, 5'd2, 5'd1, 5'd0});
  tbm_set_source(SOURCE_FULL);
  start_sources(6'h3F);
  bring_up();
  run_frames(8);

  foreach (offsets[k]) begin
    expect_steady_output = 1'b0;
    expect_all_locked = 1'b0;
    phase = (7 * k + 3) % 32;
    wait_cycle_at(longint'(dut.u_core.tl_event) + 1, phase, 4);
    bus_access_in_cycle(1'b1, REG_READ_OFFSET, 32'(offsets[k]), rdata, status, cycles);
    if (status != 8'h00) fail($sformatf("READ_OFFSET write: status %02x", status));
    loads_before = timeline_loads;
    wait_cycle_at(longint'(dut.u_core.tl_event) + 1, phase, 4);
    bus_access_in_cycle(1'b1, REG_CONTROL, CONTROL_TIMELINE_SET, rdata, status, cycles);
    if (status != 8'h00) fail($sformatf("timeline set: status %02x", status));
    read_offset_bx = offsets[k];

    // Idle frames from the frame after the one in flight up to the first
    // data frame, which sets the new frame start
    wait_events(1);
    #(EVENT_PS / 2.0);
    latency_ps = -1.0;
    idle_before = idle_frames[0];
    frames_seen = out_frames[0];
    limit = $realtime + 20 * EVENT_PS;
    while ($realtime < limit) begin
      #(EVENT_PS / 8.0);
      if (out_frames[0] == frames_seen) continue;
      frames_seen = out_frames[0];
      if (last_type[0] == TYPE_DATA) break;
    end
    idle = int'(idle_frames[0] - idle_before);

    if (timeline_loads != loads_before + 1) begin
      fail($sformatf("READ_OFFSET %0d: %0d timeline loads after the set", offsets[k], timeline_loads - loads_before));
    end else begin
      moved = (timeline_load_new - timeline_load_old - 1) & 32'h1FFFF;
      if (moved >= 65536) moved -= 131072;
      $display("timeline_set_traffic: READ_OFFSET %0d set in phase %0d, loaded by link %0d after phase %0d, to phase %0d (%0d cycles), %0d idle frames",
               offsets[k], phase, timeline_load_link, timeline_load_old % 32, timeline_load_new % 32, moved, idle);
    end
    if (idle < 4) fail($sformatf("READ_OFFSET %0d: %0d idle frames before the first data frame, 4 or more expected",
                                 offsets[k], idle));

    wait_all_locked(30);
    expect_steady_output = 1'b1;
    expect_all_locked = 1'b1;
    idle_before = idle_frames[0] + idle_frames[1];
    run_frames(6);
    if (idle_frames[0] + idle_frames[1] != idle_before)
      fail($sformatf("READ_OFFSET %0d: idle frames among the data frames", offsets[k]));
  end

  // pin reset asserted in the middle of a release, then the first set
  expect_steady_output = 1'b0;
  expect_all_locked = 1'b0;
  wait_cycle_at(longint'(dut.u_core.tl_event) + 1, 10, 4);
  reset_n = 1'b0;
  $display("timeline_set_traffic: pin reset asserted in phase 10");
  #(1us);
  reset_n = 1'b1;
  read_offset_bx = 48;
  latency_ps = -1.0;
  bring_up();
  $display("timeline_set_traffic: after the pin reset, loaded by link %0d after phase %0d to phase %0d",
           timeline_load_link, timeline_load_old % 32, timeline_load_new % 32);
  run_frames(6);
endtask
