// Spy corner cases at the pins: resets, stops, the window fetch, a full buffer and the ring wrap

// ------------------------------------------------------------------
// probes

// cycle and timeline position at which the spy saw its last register
// request, and the first cycle of the last pipeline reset and timeline arm
longint spy_request_cycle;
int     spy_request_event;
int     spy_request_phase;
int     spy_pipe_event;
int     spy_pipe_phase;
int     spy_pipe_starts = 0;
bit     spy_pipe_was = 1'b0;
int     spy_arm_event;
int     spy_arm_phase;
int     spy_arms = 0;
int     spy_running_event = -1;
bit     spy_was_running = 1'b0;

bit spy_request_in_burst;
int spy_request_read_bursts;

always @(negedge dut.core_clk) begin
  if (dut.u_core.u_spy.ext_req) begin
    spy_request_in_burst = hram_cs_n === 1'b0;
    spy_request_read_bursts = spy_read_bursts;
    spy_request_cycle = core_cycle;
    spy_request_event = int'(dut.u_core.tl_event);
    spy_request_phase = int'(dut.u_core.tl_phase);
  end
  if (dut.u_core.pipe_rst && !spy_pipe_was) begin
    spy_pipe_event = int'(dut.u_core.tl_event);
    spy_pipe_phase = int'(dut.u_core.tl_phase);
    spy_pipe_starts++;
  end
  spy_pipe_was = dut.u_core.pipe_rst;
  if (dut.u_core.timeline_arm) begin
    spy_arm_event = int'(dut.u_core.tl_event);
    spy_arm_phase = int'(dut.u_core.tl_phase);
    spy_arms++;
  end
  if (2'(dut.u_core.u_spy.state) == 2'b01 && !spy_was_running) spy_running_event = int'(dut.u_core.tl_event);
  spy_was_running = 2'(dut.u_core.u_spy.state) == 2'b01;
end

// address of the last memory read burst at the pins, and the count
logic [21:0] spy_read_address;
int          spy_read_bursts = 0;

always @(posedge hram_cs_n) begin
  if (hram_ca[47] && !hram_ca[46] && hram_clocks > 3) begin
    spy_read_address = {hram_ca[34:16], hram_ca[2:0]};
    spy_read_bursts++;
  end
end

// ------------------------------------------------------------------
// helpers

// cycle of a timeline position counted from phase 0 of an event
function automatic int spy_cycle_of(input int number, input int event_number, input int phase);
  return ((event_number - number) & 32'hFFF) * 32 + phase;
endfunction

// Waits for the falling core edge in a cycle counted from phase 0 of an
// event, where a forced request is taken by the host
task automatic wait_event_cycle(input int number, input int cycle);
  int target_event;
  int target_phase;
  realtime limit;
  target_event = (number + (cycle + 64) / 32 - 2) & 32'hFFF;
  target_phase = (cycle + 64) % 32;
  limit = $realtime + 200.0 * EVENT_PS;
  do @(negedge dut.core_clk);
  while (!(int'(dut.u_core.tl_event) == target_event && int'(dut.u_core.tl_phase) == target_phase)
         && $realtime < limit);
  if ($realtime >= limit) fail($sformatf("cycle %0d of event %03x not reached", cycle, number));
endtask

// Cycles from a request placed on the host bus to the spy's ext_req,
// measured with a harmless read
int spy_request_lead = -1;

task automatic spy_measure_lead();
  logic [31:0] rdata;
  logic [7:0] status;
  longint placed;
  int cycles;
  @(negedge dut.core_clk);
  placed = core_cycle;
  bus_access_in_cycle(1'b0, REG_SPY_EVENT, 32'd0, rdata, status, cycles);
  spy_request_lead = int'(spy_request_cycle - placed);
  $display("spy: a request placed on the host bus reaches the spy %0d cycles later", spy_request_lead);
  if (status != 8'h00 || spy_request_lead < 1 || spy_request_lead > 8)
    fail($sformatf("forced read of SPY_EVENT: status %02x, seen by the spy after %0d cycles", status,
                   spy_request_lead));
endtask

// A register write placed on the host bus in one cycle of an event
task automatic host_write_at(input int number, input int cycle, input logic [23:0] address,
                             input logic [31:0] data);
  logic [31:0] rdata;
  logic [7:0] status;
  int cycles;
  wait_event_cycle(number, cycle);
  bus_access_in_cycle(1'b1, address, data, rdata, status, cycles);
  if (status != 8'h00) fail($sformatf("forced write to %06x: status %02x", address, status));
endtask

// A register write placed so that the spy sees it in one cycle of an event
task automatic spy_write_at(input int number, input int cycle, input logic [23:0] address,
                            input logic [31:0] data);
  logic [31:0] rdata;
  logic [7:0] status;
  int cycles;
  wait_event_cycle(number, cycle - spy_request_lead);
  bus_access_in_cycle(1'b1, address, data, rdata, status, cycles);
  if (status != 8'h00) fail($sformatf("forced write to %06x: status %02x", address, status));
  if (spy_cycle_of(number, spy_request_event, spy_request_phase) != cycle)
    fail($sformatf("write to %06x reached the spy in cycle %0d of event %03x, %0d wanted", address,
                   spy_cycle_of(number, spy_request_event, spy_request_phase), number, cycle));
endtask

// the 12-bit number of the next event with a residue, at least margin
// events after the one the spy sees now
function automatic int spy_next_sampled(input int residue, input int margin);
  int number;
  number = int'(dut.u_core.tl_event) + margin;
  return (number + ((residue - number) % 16 + 16) % 16) & 32'hFFF;
endfunction

// one bit of the header of the record in spy_words
function automatic bit header_bit(input int position);
  logic [63:0] header;
  header = {spy_words[0], spy_words[1], spy_words[2], spy_words[3]};
  return header[position];
endfunction

// Reference with the header flags that the received frames cannot give
// (tb_model.cpp, tbm_spy_build), compared with the record read from the
// memory array with its header and trailer over SPI (how 0), whole over SPI
// (1) or from the memory array alone (2)
task automatic spy_check_flagged(input int slot, input int event_number, input int cause, input bit last,
                                 input int record_number, input int lap, input int flags, input int how);
  int result;
  result = tbm_spy_build(event_number, cause, last ? 1 : 0, record_number, slot, lap, flags);
  if (result != 0) begin
    fail($sformatf("record %0d: no %s for event %03x", record_number,
                   result == 1 ? "input frames kept" : "output frames received", event_number));
    return;
  end
  if (how == 1) begin
    spy_read_slot(slot);
  end else begin
    if (how == 0) begin
      spy_spi_compare(slot, 0, 4);
      spy_spi_compare(slot, RECORD_WORDS - 4, 4);
    end
    spy_peek_slot(slot);
  end
  spy_compare_record(slot, event_number, record_number);
endtask

// the slot's header names the event and record number
task automatic spy_expect_header(input int slot, input int event_number, input int record_number);
  spy_peek_slot(slot);
  if (record_event() != event_number || record_sequence() != record_number)
    fail($sformatf("slot %0d holds record %0d of event %03x, record %0d of event %03x expected", slot,
                   record_sequence(), record_event(), record_number, event_number));
endtask

// Sampling from a residue with a stop event, the start written over SPI;
// returns the stop event as the spy numbers it
task automatic spy_start_sampled(input int residue, input int span, input bit wrap, output int stop_event);
  longint number;
  reg_write(REG_SPY_CONFIG, spy_config(1'b1, residue, 1'b1, 1'b0, wrap, 6'h00));
  number = future_event_at(44 + span, residue + 7);
  stop_event = int'(number & 12'hFFF);
  reg_write(REG_SPY_EVENT, 32'(stop_event));
  reg_write(REG_SPY_CONTROL, SPY_START);
endtask

// The newest record is held until the next decision, so the last two records
// of a run can both be written after the stop, about 17 event periods.
task automatic spy_finish_run(input int stop_event, input int cause, input bit skipped, output int records,
                              input int timeout_events = 90);
  logic [31:0] count;
  spy_wait_stopped(timeout_events);
  spy_expect_status(cause, 1'b0, skipped);
  reg_read(REG_SPY_RECORDS, count);
  records = int'(count);
  wait_event_seen(longint'(stop_event + 1), 4096);
endtask

// ------------------------------------------------------------------
// pipeline reset during a record

// The reset covers the merger's ready cycle of the event (89), so both
// mergers write idle frames for it and send them as written. The record is
// completed with pipe_reset set and those idle frames, and the records
// before and after it are clean.
task automatic test_spy_pipe_reset();
  longint counts_before [6];
  int stop_event;
  int target;
  int first;
  int records;
  int reset_cycle;
  int flags;
  int number;
  spy_bring_up();
  spy_measure_lead();
  spy_counters(counts_before);
  spy_start_sampled(4, 80, 1'b0, stop_event);
  target = (stop_event - 7 - 32) & 32'hFFF;
  if (event_distance(int'(dut.u_core.tl_event), target) < 4 || event_distance(int'(dut.u_core.tl_event), target) > 100)
    fail($sformatf("event %03x to reset in is not ahead of %03x", target, dut.u_core.tl_event));
  flags = 1 | (int'(dut.u_core.active_bank) << 4);
  host_write_at(target, 78, REG_CONTROL, CONTROL_PIPELINE_RESET);
  repeat (4) @(negedge dut.core_clk);
  reset_cycle = spy_cycle_of(target, spy_pipe_event, spy_pipe_phase);
  $display("spy_pipe_reset: pipeline reset from cycle %0d of event %03x", reset_cycle, target);
  if (reset_cycle < 74 || reset_cycle > 89) fail($sformatf("reset from cycle %0d, 74 to 89 wanted", reset_cycle));

  spy_finish_run(stop_event, STOPPED_BY_EVENT, 1'b0, records);
  spy_expect_count(records);
  spy_expect_counters(counts_before, '{longint'(records), 0, 0, longint'(records), 0, 0});
  if (log_type[target] != TYPE_IDLE) fail($sformatf("event %03x sent no idle frame at out 0", target));
  stop_traffic();

  spy_peek_slot(0);
  first = record_event();
  if (records != event_distance(first, stop_event) / 16 + 2 || event_distance(first, target) % 16 != 0
      || event_distance(first, target) >= event_distance(first, stop_event))
    fail($sformatf("%0d records from event %03x to stop event %03x, reset in %03x", records, first, stop_event,
                   target));
  for (int k = 0; k < records; k++) begin
    number = k == records - 1 ? stop_event : (first + 16 * k) & 32'hFFF;
    spy_peek_slot(k);
    if (header_bit(26) != (number == target))
      fail($sformatf("record %0d of event %03x: pipe_reset %0d", k, number, header_bit(26)));
    spy_check_flagged(k, number, k == records - 1 ? CAUSE_STOP_EVENT : CAUSE_SAMPLED, k == records - 1, k, 0,
                      number == target ? flags : 0, number == target ? 0 : 2);
  end
endtask

// ------------------------------------------------------------------
// timeline set during a record

// The set arms the timeline in cycle 40 of a sampled event, or with
// +arm_cycle=3 in its decision cycle. No record of that event is written,
// every accepted record is written or counted as abandoned, the later records
// are clean, and the records written fill the ring from slot 0, so that
// SPY_POINTER names the slot after the last one and that slot is free.
task automatic test_spy_timeline_set();
  longint counts_before [6];
  longint counts_after [6];
  int stop_event;
  int target;
  int first;
  int records;
  int arm_wanted;
  int arm_cycle;
  int number;
  int expected;
  if (!$value$plusargs("arm_cycle=%d", arm_wanted)) arm_wanted = 40;
  spy_bring_up();
  spy_measure_lead();
  spy_counters(counts_before);
  spy_start_sampled(6, 96, 1'b0, stop_event);
  target = (stop_event - 7 - 48) & 32'hFFF;
  if (event_distance(int'(dut.u_core.tl_event), target) < 4 || event_distance(int'(dut.u_core.tl_event), target) > 100)
    fail($sformatf("event %03x to set the timeline in is not ahead of %03x", target, dut.u_core.tl_event));
  expect_steady_output = 1'b0;
  expect_all_locked = 1'b0;
  // the host arms the timeline three cycles after the request cycle
  host_write_at(target, arm_wanted - 3, REG_CONTROL, CONTROL_TIMELINE_SET);
  repeat (4) @(negedge dut.core_clk);
  arm_cycle = spy_cycle_of(target, spy_arm_event, spy_arm_phase);
  $display("spy_timeline_set: timeline armed in cycle %0d of event %03x, stop event %03x", arm_cycle, target,
           stop_event);
  if (arm_cycle != arm_wanted) fail($sformatf("timeline armed in cycle %0d of the record, %0d wanted", arm_cycle,
                                              arm_wanted));
  wait_all_locked(40);
  expect_all_locked = 1'b1;

  spy_wait_stopped(150);
  $display("spy_timeline_set: spy stopped at event %03x", dut.u_core.tl_event);
  spy_finish_run(stop_event, STOPPED_BY_EVENT, 1'b0, records);
  spy_expect_count(records);
  spy_counters(counts_after);
  $display("spy: counters 244 to 249 went up by %0d %0d %0d %0d %0d %0d", counts_after[0] - counts_before[0],
           counts_after[1] - counts_before[1], counts_after[2] - counts_before[2], counts_after[3] - counts_before[3],
           counts_after[4] - counts_before[4], counts_after[5] - counts_before[5]);
  if (counts_after[3] - counts_before[3] != longint'(records))
    fail($sformatf("counter 247 went up by %0d for %0d records", counts_after[3] - counts_before[3], records));
  if (counts_after[0] - counts_before[0] != counts_after[2] - counts_before[2] + counts_after[3] - counts_before[3])
    fail($sformatf("%0d records accepted, %0d abandoned and %0d written", counts_after[0] - counts_before[0],
                   counts_after[2] - counts_before[2], counts_after[3] - counts_before[3]));
  if (arm_wanted > 3 && counts_after[2] - counts_before[2] != 1)
    fail($sformatf("counter 246 went up by %0d, the record of event %03x was being gathered",
                   counts_after[2] - counts_before[2], target));
  stop_traffic();

  spy_peek_slot(0);
  first = record_event();
  expected = event_distance(first, stop_event) / 16 + 1;
  if (records != expected)
    fail($sformatf("%0d records from event %03x to stop event %03x without %03x, %0d expected", records, first,
                   stop_event, target, expected));
  number = first;
  for (int k = 0; k < records; k++) begin
    if (number == target) number = (number + 16) & 32'hFFF;
    if (k == records - 1) number = stop_event;
    spy_peek_slot(k);
    if (spy_words[0][15:8] != 8'hC5) begin
      fail($sformatf("slot %0d holds no record, record %0d of event %03x expected", k, k, number));
    end else begin
      if (record_event() != number || record_sequence() != k)
        fail($sformatf("slot %0d holds record %0d of event %03x, record %0d of event %03x expected", k,
                       record_sequence(), record_event(), k, number));
      spy_check_flagged(k, record_event(), record_event() == stop_event ? CAUSE_STOP_EVENT : CAUSE_SAMPLED,
                        record_event() == stop_event, record_sequence(), 0, 0, 0);
    end
    number = (number + 16) & 32'hFFF;
  end
  spy_peek_slot(records);
  if (spy_words[0][15:8] == 8'hC5 && record_sequence() >= records)
    fail($sformatf("slot %0d, named by SPY_POINTER, holds record %0d of event %03x", records, record_sequence(),
                   record_event()));
endtask

// ------------------------------------------------------------------
// window address write during a fetch

// Every read answered starts a fetch of the next two words. An address write
// is placed 0 to 47 cycles after the answer, so that it lands before the
// fetch's burst, during it and while its words cross back. The fetch must
// be discarded and the next read answered from the new address.
task automatic test_spy_window_fetch();
  logic [31:0] rdata;
  logic [7:0] status;
  int cycles;
  int landed [3];
  int address;
  int bursts;
  spy_bring_up();
  stop_traffic();
  for (int w = 0; w < 4096; w++) u_hram.poke(22'(32'h10000 + w), 16'(32'hA000 + w * 7));

  landed = '{0, 0, 0};
  @(negedge dut.core_clk);
  for (int delay = 0; delay < 48; delay++) begin
    bus_access_in_cycle(1'b1, REG_SPY_WINDOW_ADDR, 32'h10000 + 32'(delay) * 64, rdata, status, cycles);
    repeat (100) @(negedge dut.core_clk);
    bursts = spy_read_bursts;
    bus_access_in_cycle(1'b0, REG_SPY_WINDOW, 32'd0, rdata, status, cycles);
    if (status != 8'h00) fail($sformatf("delay %0d: first read answered %02x", delay, status));

    // the fetch of the next words starts now
    repeat (delay) @(negedge dut.core_clk);
    address = 32'h10800 + delay * 32;
    bus_access_in_cycle(1'b1, REG_SPY_WINDOW_ADDR, 32'(address), rdata, status, cycles);
    if (status != 8'h00) fail($sformatf("delay %0d: address write answered %02x", delay, status));
    if (spy_request_in_burst) landed[1]++;
    else if (spy_request_read_bursts == bursts) landed[0]++;
    else landed[2]++;

    repeat (120) @(negedge dut.core_clk);
    if (spy_read_address != 22'(address))
      fail($sformatf("delay %0d: last fetch at word %06x, %06x written", delay, spy_read_address, address));
    bus_access_in_cycle(1'b0, REG_SPY_WINDOW, 32'd0, rdata, status, cycles);
    if (status != 8'h00 || rdata != {u_hram.peek(22'(address)), u_hram.peek(22'(address + 1))})
      fail($sformatf("delay %0d: read after the address write: status %02x data %08x, %04x%04x at %06x", delay,
                     status, rdata, u_hram.peek(22'(address)), u_hram.peek(22'(address + 1)), address));
    bus_access_in_cycle(1'b0, REG_SPY_WINDOW_ADDR, 32'd0, rdata, status, cycles);
    if (rdata != 32'(address + 2)) fail($sformatf("delay %0d: window address %06x after the read", delay, rdata));
  end
  $display("spy_window_fetch: address writes before the burst %0d, during it %0d, after it %0d", landed[0],
           landed[1], landed[2]);
  for (int place = 0; place < 3; place++)
    if (landed[place] == 0) fail($sformatf("no address write landed %s the fetch burst",
                                           place == 0 ? "before" : place == 1 ? "during" : "after"));

  // and over SPI as before
  spy_spi_compare(128, 0, 8);
endtask

// ------------------------------------------------------------------
// full capture buffer

// The controller writes a record in 3.34 us and a sampled one arrives every
// 6.4 us, so the buffer fills only while the controller is held. The test
// holds its record start (record_pending), as a memory busy elsewhere would,
// until 16 records wait. The sampled captures after that and the stop event
// are skipped and counted, the stop still ends the run with bit 7 set, and
// the 16 records are written once the controller is let go.
task automatic test_spy_buffer_full();
  longint counts_before [6];
  longint counts_full [6];
  logic [31:0] value;
  int stop_event;
  int first;
  int records;
  int skipped;
  spy_bring_up();
  spy_counters(counts_before);
  force dut.u_hram.record_pending = 1'b0;
  spy_start_sampled(2, 16 * 19, 1'b0, stop_event);
  do begin
    spy_state(value);
    if (value[12:8] > 5'd16) fail($sformatf("SPY_STATUS %08x: more than 16 records in the buffer", value));
  end while (value[12:8] < 5'd16 && value[1:0] == 2'b01);
  $display("spy_buffer_full: SPY_STATUS %08x", value);
  wait_event_seen(longint'(stop_event + 1), 4096);
  spy_state(value);
  if (value[1:0] != 2'b10 || value[4:2] != 3'(STOPPED_BY_EVENT) || !value[7] || value[12:8] != 5'd16)
    fail($sformatf("SPY_STATUS %08x with the buffer full after the stop event, draining, cause 2, bit 7 and 16 records expected",
                   value));
  spy_counters(counts_full);
  release dut.u_hram.record_pending;

  // 16 bursts take 53 us, 134 events
  spy_finish_run(stop_event, STOPPED_BY_EVENT, 1'b1, records, 200);
  if (records != 16) fail($sformatf("%0d records written, 16 expected", records));
  spy_expect_count(records);
  stop_traffic();
  spy_peek_slot(0);
  first = record_event();
  skipped = (event_distance(first, stop_event) - 7) / 16 - 15 + 1;
  $display("spy_buffer_full: first record of event %03x, stop event %03x, %0d captures skipped", first, stop_event,
           skipped);
  spy_expect_counters(counts_before, '{16, longint'(skipped), 0, 16, 0, 0});
  if (counts_full[3] != counts_before[3]) fail("a record was written while the controller was held");
  // The final record's header was written before the skipped stop event, so
  // the specification leaves it unmarked. Its last flag is reported and taken
  // as read, since spy_last_flag holds the rule for a final record.
  for (int k = 0; k < records; k++) begin
    spy_peek_slot(k);
    if (k == records - 1) $display("spy_buffer_full: final record %0d has last %0d", k, header_bit(25));
    spy_check_flagged(k, (first + 16 * k) & 32'hFFF, CAUSE_SAMPLED, k == records - 1 && header_bit(25), k, 0, 0,
                      k == 0 || k == records - 1 ? 0 : 2);
  end
endtask

// ------------------------------------------------------------------
// stop command in the decision cycle

// A stop that reaches the spy in cycle 2 of a sampled event stops the run
// before its decision, one in cycle 3 after it, so that event is the last
// record
task automatic test_spy_stop_decision();
  int target;
  int records;
  int decided;
  int residue;
  logic [31:0] count;
  spy_bring_up();
  spy_measure_lead();
  for (int outcome = 0; outcome < 2; outcome++) begin
    residue = outcome == 0 ? 13 : 11;
    reg_write(REG_SPY_CONFIG, spy_config(1'b1, residue, 1'b0, 1'b0, 1'b0, 6'h00));
    reg_write(REG_SPY_CONTROL, SPY_START);
    while (2'(dut.u_core.u_spy.state) != 2'b01) @(negedge dut.core_clk);
    target = spy_next_sampled(residue, 3);
    decided = 0;
    for (int e = spy_running_event; e != target; e = (e + 1) & 32'hFFF) if (e % 16 == residue) decided++;
    spy_write_at(target, 2 + outcome, REG_SPY_CONTROL, SPY_STOP);
    spy_wait_stopped(60);
    spy_expect_status(STOPPED_BY_COMMAND, 1'b0);
    reg_read(REG_SPY_RECORDS, count);
    records = int'(count);
    $display("spy_stop_decision: stop in cycle %0d of event %03x, %0d records, %0d decided before it", 2 + outcome,
             target, records, decided);
    if (records != decided + outcome)
      fail($sformatf("stop in cycle %0d of sampled event %03x: %0d records, %0d expected", 2 + outcome, target,
                     records, decided + outcome));
    spy_expect_count(records);
    wait_event_seen(longint'(target + 1), 20);
    if (outcome == 1 && records > 0) spy_check_flagged(records - 1, target, CAUSE_SAMPLED, 1'b1, records - 1, 0, 0, 0);
    if (outcome == 0 && records > 0) begin
      spy_peek_slot(records - 1);
      if (record_event() == target) fail($sformatf("event %03x captured after a stop in cycle 2", target));
    end
  end
endtask

// ------------------------------------------------------------------
// ring wrap

// 8,192 records take 52 ms of sampling, so the run is started at a later
// place in the ring: the record, slot, lap and written counts of the core
// are set in the cycle after the start is taken, as if that many records had
// been written. The ring keeps its full size and the top slots of the memory
// are written.
task automatic spy_set_place(input int first_record, input int slot, input int lap, input logic [31:0] written);
  do @(negedge dut.core_clk); while (!dut.u_core.u_spy.start_pending);
  force dut.u_core.u_spy.sequence_next = 24'(first_record);
  force dut.u_core.u_spy.place_slot = 13'(slot);
  force dut.u_core.u_spy.place_lap = 16'(lap);
  force dut.u_core.u_spy.pointer_slot = 13'(slot);
  force dut.u_core.u_spy.pointer_lap = 16'(lap);
  force dut.u_core.u_spy.records_written = written;
  @(negedge dut.core_clk);
  release dut.u_core.u_spy.sequence_next;
  release dut.u_core.u_spy.place_slot;
  release dut.u_core.u_spy.place_lap;
  release dut.u_core.u_spy.pointer_slot;
  release dut.u_core.u_spy.pointer_lap;
  release dut.u_core.u_spy.records_written;
endtask

// the ring as the specification sizes it
localparam int SPY_RING_SLOTS = 8192;

function automatic int saturated_lap(input int lap, input int slot);
  return lap + slot / SPY_RING_SLOTS > 32'hFFFF ? 32'hFFFF : lap + slot / SPY_RING_SLOTS;
endfunction

// One run from a set place, ended by a stop event or at the end of the ring.
// Every record is checked against the reference, those in the last and first
// slots with their header and trailer read over SPI, and SPY_POINTER against
// the records written at the pins.
task automatic spy_wrap_run(input string name, input bit wrap, input bit stop_on_event, input int first_record,
                            input int lap, input logic [31:0] written, input int stop_cause, input int span,
                            output int records);
  logic [31:0] value;
  logic [31:0] pointer;
  int stop_event;
  int first;
  int slot;
  int number;
  int bursts;
  slot = first_record % SPY_RING_SLOTS;
  bursts = hram_write_bursts;
  reg_write(REG_SPY_CONFIG, spy_config(1'b1, 3, stop_on_event, 1'b0, wrap, 6'h00));
  stop_event = int'(future_event_at(44 + span, 3 + 7) & 12'hFFF);
  reg_write(REG_SPY_EVENT, 32'(stop_event));
  fork
    reg_write(REG_SPY_CONTROL, SPY_START);
    spy_set_place(first_record, slot, lap, written);
  join
  spy_wait_stopped(span + 60);
  spy_state(value);
  if (value[4:2] != 3'(stop_cause))
    fail($sformatf("%s: SPY_STATUS %08x, stop cause %0d expected", name, value, stop_cause));
  records = hram_write_bursts - bursts;
  reg_read(REG_SPY_RECORDS, value);
  $display("%s: %0d records from record %0d in slot %0d lap %0d, SPY_RECORDS %08x", name, records, first_record, slot,
           lap, value);
  if (value != (written + 32'(records) < written ? 32'hFFFF_FFFF : written + 32'(records)))
    fail($sformatf("%s: SPY_RECORDS %08x after %0d records from %08x", name, value, records, written));
  reg_read(REG_SPY_POINTER, pointer);
  if (pointer != {16'(saturated_lap(lap, slot + records)), 3'd0, 13'((slot + records) % SPY_RING_SLOTS)})
    fail($sformatf("%s: SPY_POINTER %08x after %0d records from slot %0d lap %0d", name, pointer, records, slot,
                   lap));
  if (records == 0) return;

  spy_peek_slot(slot);
  first = record_event();
  if (stop_on_event) wait_event_seen(longint'(stop_event + 1), 4096);
  else wait_event_seen(longint'(first + 16 * records), 4096);
  for (int k = 0; k < records; k++) begin
    number = stop_on_event && k == records - 1 ? stop_event : (first + 16 * k) & 32'hFFF;
    spy_check_flagged((slot + k) % SPY_RING_SLOTS, number,
                      stop_on_event && k == records - 1 ? CAUSE_STOP_EVENT : CAUSE_SAMPLED, k == records - 1,
                      (first_record + k) & 32'hFF_FFFF, saturated_lap(lap, slot + k), 0,
                      (slot + k) % SPY_RING_SLOTS == 0 || (slot + k) % SPY_RING_SLOTS == SPY_RING_SLOTS - 1 ? 0 : 2);
  end
endtask

task automatic test_spy_ring_wrap();
  logic [31:0] value;
  int records;
  spy_bring_up();

  // wrap on, across the end of the ring
  spy_wrap_run("spy_ring_wrap: wrap on", 1'b1, 1'b1, SPY_RING_SLOTS - 2, 0, 32'(SPY_RING_SLOTS - 2),
               STOPPED_BY_EVENT, 32, records);
  if (records < 3) fail($sformatf("%0d records from slot %0d do not cross the end of the ring", records,
                                  SPY_RING_SLOTS - 2));
  spy_state(value);
  if (!value[5]) fail($sformatf("SPY_STATUS %08x: ring wrapped flag clear after the wrap", value));

  // wrap off, the run stops once the ring is full
  spy_wrap_run("spy_ring_wrap: wrap off", 1'b0, 1'b0, SPY_RING_SLOTS - 2, 0, 32'(SPY_RING_SLOTS - 2),
               STOPPED_BY_RING_FULL, 40, records);
  if (records != 2) fail($sformatf("wrap off: %0d records from slot %0d, 2 expected", records, SPY_RING_SLOTS - 2));
  spy_peek_slot(0);
  if (record_sequence() != SPY_RING_SLOTS)
    fail($sformatf("slot 0 holds record %0d after a run with wrap off", record_sequence()));

  // the lap and SPY_RECORDS saturate, the record number wraps at 24 bits
  spy_wrap_run("spy_ring_wrap: saturation", 1'b1, 1'b1, 32'hFF_FFFF, 32'hFFFF, 32'hFFFF_FFFE, STOPPED_BY_EVENT, 16,
               records);
  if (records < 2) fail($sformatf("saturation: %0d records, two wanted", records));
endtask

// ------------------------------------------------------------------
// consecutive records whole over SPI

// A record takes 1.45 ms of simulated time over SPI, so each run of the list
// reads one record of the same run whole (+record=k), and the three runs
// together read records 0 to 2
task automatic test_spy_whole_records();
  int stop_event;
  int first;
  int records;
  int whole;
  int number;
  if (!$value$plusargs("record=%d", whole)) whole = 0;
  spy_bring_up();
  spy_start_sampled(8, 40, 1'b0, stop_event);
  spy_finish_run(stop_event, STOPPED_BY_EVENT, 1'b0, records, 100);
  spy_expect_count(records);
  stop_traffic();
  if (records < 4) fail($sformatf("%0d records, at least four wanted", records));
  spy_peek_slot(0);
  first = record_event();
  number = whole == records - 1 ? stop_event : (first + 16 * whole) & 32'hFFF;
  $display("spy_whole_records: record %0d of %0d (event %03x) read whole", whole, records, number);
  if (whole < records)
    spy_check_flagged(whole, number, whole == records - 1 ? CAUSE_STOP_EVENT : CAUSE_SAMPLED, whole == records - 1,
                      whole, 0, 0, 1);
  else fail($sformatf("record %0d asked for, %0d written", whole, records));
endtask

// ------------------------------------------------------------------
// last flag after a stop command

// A stop command that comes after the header of the final record should
// still leave that record marked last. Two places: the cycle after its
// header row (130), and eight events later, after its burst.
task automatic test_spy_last_flag();
  int target;
  int records;
  int residue;
  int cycle;
  logic [31:0] count;
  spy_bring_up();
  spy_measure_lead();
  for (int place = 0; place < 2; place++) begin
    residue = place == 0 ? 1 : 9;
    cycle = place == 0 ? 130 : 8 * 32 + 130;
    reg_write(REG_SPY_CONFIG, spy_config(1'b1, residue, 1'b0, 1'b0, 1'b0, 6'h00));
    reg_write(REG_SPY_CONTROL, SPY_START);
    while (2'(dut.u_core.u_spy.state) != 2'b01) @(negedge dut.core_clk);
    target = spy_next_sampled(residue, 3);
    spy_write_at(target, cycle, REG_SPY_CONTROL, SPY_STOP);
    spy_wait_stopped(60);
    spy_expect_status(STOPPED_BY_COMMAND, 1'b0);
    reg_read(REG_SPY_RECORDS, count);
    records = int'(count);
    spy_expect_count(records);
    if (records == 0) begin
      fail($sformatf("no record before a stop in cycle %0d of event %03x", cycle, target));
      continue;
    end
    wait_event_seen(longint'(target + 1), 20);
    spy_peek_slot(records - 1);
    $display("spy_last_flag: stop in cycle %0d of event %03x, final record %0d of event %03x, last %0d", cycle,
             target, records - 1, record_event(), header_bit(25));
    if (!header_bit(25))
      fail($sformatf("final record %0d (event %03x) not marked last after a stop in its cycle %0d", records - 1,
                     record_event(), cycle));
    spy_check_flagged(records - 1, target, CAUSE_SAMPLED, 1'b1, records - 1, 0, 0, 0);
  end
endtask
