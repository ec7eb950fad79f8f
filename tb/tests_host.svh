// Host port, counter and table tests of the top-level testbench

localparam logic [31:0] CONTROL_CLEAR = 32'h800;

// ------------------------------------------------------------------
// counter reference from the counter bank's inputs
//
// Every increment that reaches the bank is summed here, and the host's own
// snapshot and clear strobes act on the sums as the specification states. A
// snapshot at phase 0 takes the sum before that cycle's increment, and a
// clear starts the new sum with it.
longint probe_total [256];
longint probe_shown [256];
longint probe_cleared [256];
longint probe_snapshot_cycle = -1;
longint probe_clear_cycle = -1;

initial
  for (int k = 0; k < 256; k++) begin
    probe_total[k] = 0;
    probe_shown[k] = 0;
    probe_cleared[k] = 0;
  end

always @(negedge dut.core_clk) begin
  if (dut.u_core.u_host.rst) begin
    for (int k = 0; k < 256; k++) probe_total[k] = 0;
  end else begin
    if (dut.u_core.u_host.snapshot) begin
      probe_shown = probe_total;
      probe_snapshot_cycle = core_cycle;
    end
    if (dut.u_core.u_host.clear) begin
      probe_cleared = probe_total;
      for (int k = 0; k < 256; k++) probe_total[k] = 0;
      probe_clear_cycle = core_cycle;
    end
    for (int k = 0; k < 256; k++) probe_total[k] += longint'(dut.u_core.u_host.increment[k]);
  end
end

// merger increments as they reach the bank, for the counter order test
longint merger_increment_cycle = -1;

always @(negedge dut.core_clk)
  if (dut.u_core.merger_sent != '0 || dut.u_core.merger_truncated != '0) merger_increment_cycle = core_cycle;

// low word of a counter, for tests whose counts stay far below 2^32
task automatic read_counter_low(input int index, output longint value);
  logic [31:0] low;
  reg_read(24'(32'h010000 + 8 * index), low);
  value = longint'(low);
endtask

// negedge of the cycle in which the timeline reads (number, phase)
task automatic wait_cycle_at(input longint number, input int phase, input int timeout_events);
  realtime limit;
  limit = $realtime + timeout_events * EVENT_PS;
  do @(negedge dut.core_clk);
  while (!(dut.u_core.tl_event == number[11:0] && int'(dut.u_core.tl_phase) == phase) && $realtime < limit);
  if ($realtime >= limit) fail($sformatf("timeline never read (%03x, %0d)", number[11:0], phase));
endtask

// One transfer of count bits, MSB first, with every MISO bit kept
task automatic spi_transfer_bits(input int count, input logic [127:0] out_bits, output logic [127:0] in_bits);
  logic in_bit;
  in_bits = '0;
  spi_cs_n = 1'b0;
  for (int i = count - 1; i >= 0; i--) begin
    spi_bit(out_bits[i], in_bit);
    in_bits[i] = in_bit;
  end
  #(SCK_HALF_PS);
  spi_cs_n = 1'b1;
  #(2.0 * SCK_HALF_PS);
endtask

// ------------------------------------------------------------------
// unknown commands and unmapped addresses

task automatic test_host_port();
  logic [7:0] commands [4];
  logic [127:0] miso;
  logic [31:0] value;
  logic [31:0] state;
  logic [7:0] status;
  logic [7:0] byte_seen;
  int requests_before;
  logic [23:0] write_addresses [8];
  logic [23:0] read_addresses [10];
  commands = '{8'h00, 8'h03, 8'h0A, 8'hFF};
  // aliases of READ_OFFSET, CONTROL-free, so a decode that takes one shows.
  // 0x2D2000 is the cut table of engine 13, which the build does not have.
  write_addresses = '{24'h000030, 24'h000011, 24'h400010, 24'h000118, 24'h160000, 24'h100400,
                      24'h202010, 24'h2D2000};
  read_addresses = '{24'h000020, 24'h000001, 24'h010800, 24'h010001, 24'h0001C0, 24'h00011C,
                     24'h102000, 24'h203000, 24'h800000, 24'hFFFFFC};
  start_sources(6'h3F);
  bring_up();
  run_frames(2);

  // Spy space during the memory start-up: an unaligned address is the
  // host's own 03, an aligned one is refused for the hram reset
  reg_read(REG_STATUS, state);
  if (!state[8]) begin
    fail("memory already configured, the spy start-up cases were not run");
  end else begin
    spi_access(1'b0, 24'h300002, 32'd0, value, status);
    if (status != 8'h03 || value != 32'd0)
      fail($sformatf("unaligned spy read during the start-up: status %02x data %08x, 03 and 0 expected", status, value));
    spi_access(1'b0, 24'h300024, 32'd0, value, status);
    if (status != 8'h01 || value != 32'd0)
      fail($sformatf("unmapped spy read during the start-up: status %02x data %08x, 01 and 0 expected", status, value));
  end

  // unknown commands, shaped as a write of 42 to READ_OFFSET
  foreach (commands[c]) begin
    requests_before = bus_request_edges;
    spi_transfer_bits(80, {48'd0, commands[c], 24'h000010, 32'h0000002A, 8'h00, 8'h00}, miso);
    for (int b = 8; b >= 0; b--) begin
      byte_seen = miso[8 * b +: 8];
      if (byte_seen != 8'h04)
        fail($sformatf("command %02x: MISO byte %0d reads %02x, 04 expected", commands[c], 9 - b, byte_seen));
    end
    if (bus_request_edges != requests_before)
      fail($sformatf("command %02x reached the register bus", commands[c]));
  end
  reg_read(REG_READ_OFFSET, value);
  if (value != 32'd48) fail($sformatf("READ_OFFSET reads %0d after the unknown commands", value));

  // unmapped writes and reads
  foreach (write_addresses[i]) begin
    reg_write_status(write_addresses[i], 32'h0000002A, status);
    if (status != 8'h03) fail($sformatf("write %06x: status %02x, 03 expected", write_addresses[i], status));
  end
  foreach (read_addresses[i]) begin
    spi_access(1'b0, read_addresses[i], 32'd0, value, status);
    if (status != 8'h03 || value != 32'd0)
      fail($sformatf("read %06x: status %02x data %08x, 03 and 0 expected", read_addresses[i], status, value));
  end
  reg_read(REG_READ_OFFSET, value);
  if (value != 32'd48) fail($sformatf("READ_OFFSET reads %0d after the unmapped writes", value));
  reg_read(REG_ID, value);
  if (value != 32'h4C315454) fail($sformatf("ID reads %08x after the unmapped accesses", value));
  run_frames(4);
  $display("host_port: %0d unknown commands, %0d unmapped writes and %0d unmapped reads", $size(commands),
           $size(write_addresses), $size(read_addresses));
endtask

// ------------------------------------------------------------------
// counter clear

// The clear and the snapshot act at the first phase 0 after the write,
// which acts three cycles after its request
task automatic check_strobe_cycle(input string what, input longint cycle, input longint request);
  if (cycle < request + 3 || cycle >= request + 3 + 32)
    fail($sformatf("%s in cycle %0d, %0d cycles after the request", what, cycle, cycle - request));
endtask

task automatic test_counter_clear();
  int index [6];
  longint value;
  longint events;
  longint request;
  int nonzero;
  index = '{0, 1, 6, 64, 128, 240};
  start_sources(6'h3F);
  bring_up();
  run_frames(20);

  // One write with both bits: the snapshot shows the counts before the clear
  probe_snapshot_cycle = -1;
  probe_clear_cycle = -1;
  reg_write(REG_CONTROL, CONTROL_SNAPSHOT | CONTROL_CLEAR);
  request = bus_request_cycle;
  wait_events(2);
  if (probe_clear_cycle < 0 || probe_snapshot_cycle != probe_clear_cycle) begin
    fail($sformatf("clear in cycle %0d, snapshot in cycle %0d, one phase 0 expected", probe_clear_cycle,
                   probe_snapshot_cycle));
  end else begin
    check_strobe_cycle("clear", probe_clear_cycle, request);
  end
  nonzero = 0;
  foreach (index[i]) begin
    read_counter_low(index[i], value);
    if (value != probe_shown[index[i]])
      fail($sformatf("counter %0d before the clear reads %0d, %0d expected", index[i], value, probe_shown[index[i]]));
    if (value > 0) nonzero++;
  end
  if (nonzero != $size(index)) fail($sformatf("only %0d of %0d counters counted before the clear", nonzero, $size(index)));

  // counts from the clear's phase 0 to the next snapshot's
  run_frames(3);
  reg_write(REG_CONTROL, CONTROL_SNAPSHOT);
  request = bus_request_cycle;
  wait_events(2);
  check_strobe_cycle("snapshot", probe_snapshot_cycle, request);
  events = (probe_snapshot_cycle - probe_clear_cycle) / 32;
  foreach (index[i]) begin
    read_counter(index[i], value);
    if (value != probe_shown[index[i]])
      fail($sformatf("counter %0d after the clear reads %0d, %0d expected", index[i], value, probe_shown[index[i]]));
  end
  read_counter(0, value);
  if (value != events) fail($sformatf("event counter reads %0d, %0d phase-0 cycles from the clear to the snapshot",
                                      value, events));
  $display("counter_clear: clear and snapshot in cycle %0d, next snapshot in cycle %0d, %0d events counted, counter 1 %0d before and %0d after",
           probe_clear_cycle, probe_snapshot_cycle, events, probe_cleared[1], probe_shown[1]);
endtask

// ------------------------------------------------------------------
// per-tagger tables
//
// In the crafted overflow events link t carries one layer only, so an entry
// of that layer is read by tagger t alone. A write to tagger t at such an
// entry then acts like the all-tagger write that the model keeps.
localparam int OVERFLOW_LAYER [6] = '{0, 1, 2, 6, 7, 8};
localparam int OVERFLOW_PHI_BIN = 30;   // phi[11:6] of the events with E mod 7 of 3 or 4

// rz rz_bins of the overflow stubs: z = 0 in the barrel, r of 50 to 72 cm on the disks
function automatic int overflow_bins(input int link, output int rz_bins [2]);
  case (link)
    3: rz_bins = '{6, 6};
    4: rz_bins = '{7, 7};
    5: rz_bins = '{8, 9};
    default: rz_bins = '{0, 0};
  endcase
  return rz_bins[0] == rz_bins[1] ? 1 : 2;
endfunction

// lowest and next port of a mask
function automatic int mask_port(input logic [31:0] mask, input int which);
  int seen;
  seen = 0;
  for (int p = 0; p < 32; p++)
    if (mask[p]) begin
      if (seen == which) return p;
      seen++;
    end
  return -1;
endfunction

task automatic tagger_write(input logic [23:0] address, input logic [31:0] data, input int model_bank,
                            input logic [23:0] model_address);
  logic [7:0] status;
  reg_write_status(address, data, status);
  if (status != 8'h00) fail($sformatf("tagger table write %06x: status %02x", address, status));
  else if (model_address != '0) tbm_table_write(model_bank, int'(model_address), int'(data));
endtask

task automatic test_tagger_tables();
  int regions [6];
  int rz_bins [2];
  int count;
  int index;
  int removed [6];
  int kept [6];
  logic [31:0] mask;
  logic [31:0] state;
  int shadow;
  longint value;
  longint differing_before;
  // Each region alone changes which engines pair, so a write lost from any
  // tagger changes the frames
  regions = '{6, 6, 6, 6, 4, 2};
  tbm_set_source(SOURCE_EMPTY);
  start_sources(6'h3F);
  bring_up();
  run_frames(2);

  reg_read(REG_STATUS, state);
  shadow = state[1] ? 0 : 1;
  for (int t = 0; t < 6; t++) begin
    count = overflow_bins(t, rz_bins);
    for (int b = 0; b < count; b++) begin
      index = (OVERFLOW_LAYER[t] << 4) | rz_bins[b];
      mask = 32'(tbm_default_entry(32'h170000 + 4 * index));
      removed[t] = mask_port(mask, 0);
      kept[t] = mask_port(mask, 1);
      tagger_write(24'(32'h100000 + 32'h10000 * t + 4 * index), mask & ~(32'd1 << removed[t]), shadow,
                   24'(32'h170000 + 4 * index));
    end
    index = (OVERFLOW_LAYER[t] << 6) | OVERFLOW_PHI_BIN;
    tagger_write(24'(32'h101000 + 32'h10000 * t + 4 * index), 32'(regions[t]), shadow, 24'(32'h171000 + 4 * index));
  end

  // The next tagger's copy of each of these entries is cleared and the model
  // is not told. No link reads it, unless a write reaches the wrong tagger.
  for (int t = 0; t < 6; t++) begin
    count = overflow_bins(t, rz_bins);
    index = (OVERFLOW_LAYER[t] << 4) | rz_bins[0];
    tagger_write(24'(32'h100000 + 32'h10000 * ((t + 1) % 6) + 4 * index), 32'd0, shadow, 24'd0);
  end

  reg_write(REG_CONTROL, CONTROL_COMMIT);
  do reg_read(REG_STATUS, state); while (state[0]);
  if (state[1] != 1'(shadow)) fail("commit did not make the written bank active");

  differing_before = tbm_frames_differing_by_bank();
  tbm_set_source(SOURCE_OVERFLOW);
  run_frames(21);
  tbm_set_source(SOURCE_EMPTY);
  wait_output_event(future_event(1) + 4, 20);
  if (tbm_frames_differing_by_bank() == differing_before) fail("the tagger tables changed no frame");
  snapshot();
  expect_steady_output = 1'b0;
  expect_all_locked = 1'b0;
  for (int n = 0; n < 6; n++) stop_source(n);

  // the removed port of each layer took nothing, its next port took link t's copies
  for (int t = 0; t < 6; t++) begin
    read_counter_low(64 + 2 * removed[t], value);
    if (value != 0 || tbm_count(64 + 2 * removed[t]) != 0)
      fail($sformatf("tagger %0d: port %0d accepted %0d copies (model %0d), its entry removed it", t, removed[t],
                     value, tbm_count(64 + 2 * removed[t])));
    read_counter_low(64 + 2 * kept[t], value);
    if (value == 0 || value != tbm_count(64 + 2 * kept[t]))
      fail($sformatf("tagger %0d: port %0d accepted %0d copies, model %0d", t, kept[t], value,
                     tbm_count(64 + 2 * kept[t])));
    $display("tagger_tables: tagger %0d, port %0d took 0 copies, port %0d took %0d", t, removed[t], kept[t], value);
  end
  $display("tagger_tables: %0d frames differ between the banks", tbm_frames_differing_by_bank() - differing_before);
endtask

// ------------------------------------------------------------------
// accesses at the end of a commit's busy time
//
// The busy time is 128 cycles from the phase 0 of the flip, and an SPI
// transfer is longer, so the testbench forces these accesses onto the
// register bus in the last busy cycle or the first one after it.

// phase 0 cycle of the last bank flip, seen one cycle later
longint bank_flip_cycle = -1;
logic   bank_seen = 1'b0;

always @(negedge dut.core_clk) begin
  if (dut.u_core.u_host.bank != bank_seen) bank_flip_cycle = core_cycle - 1;
  bank_seen = dut.u_core.u_host.bank;
end

task automatic commit_and_find_flip(output longint flip_cycle);
  longint previous_flip;
  realtime limit;
  previous_flip = bank_flip_cycle;
  reg_write(REG_CONTROL, CONTROL_COMMIT);
  limit = $realtime + 2 * EVENT_PS;
  while (bank_flip_cycle == previous_flip && $realtime < limit) @(negedge dut.core_clk);
  flip_cycle = bank_flip_cycle;
  if (flip_cycle == previous_flip) fail("commit: no bank flip");
  else if (phase0_cycle[int'(dut.u_core.tl_event) & 'hFFF] != flip_cycle
           && phase0_cycle[(int'(dut.u_core.tl_event) - 1) & 'hFFF] != flip_cycle)
    fail($sformatf("bank flipped in cycle %0d, not at a phase 0", flip_cycle));
endtask

task automatic access_at_cycle(input longint cycle, input bit is_write, input logic [23:0] address,
                               input logic [31:0] data, input bit busy_expected, output logic [31:0] rdata,
                               output logic [7:0] status);
  int cycles;
  if (core_cycle >= cycle) fail($sformatf("cycle %0d passed before the access could be placed", cycle));
  while (core_cycle < cycle) @(negedge dut.core_clk);
  if (dut.u_core.u_host.commit_busy != busy_expected)
    fail($sformatf("cycle %0d: commit busy %0d, %0d expected", cycle, dut.u_core.u_host.commit_busy, busy_expected));
  bus_access_in_cycle(is_write, address, data, rdata, status, cycles);
endtask

// An accepted shadow write goes into the model only once the frames of the
// events released before the flip are checked, since those may still read
// the bank that it writes.
task automatic shadow_write_at(input longint cycle, input logic [23:0] address, input logic [31:0] data,
                               input bit busy_expected, output logic [7:0] status);
  logic [31:0] rdata;
  int shadow;
  shadow = dut.u_core.u_host.bank ? 0 : 1;
  access_at_cycle(cycle, 1'b1, address, data, busy_expected, rdata, status);
  wait_events(6);
  if (status == 8'h00) tbm_table_write(shadow, int'(address), int'(data));
endtask

// cut 0 of engine 0, a rinv limit of 0 removes its seeds
localparam logic [23:0] BUSY_TEST_ENTRY = 24'h202000;

// In the first cycle after the busy time a shadow write is accepted and lands
// in the new shadow bank, which the next commit makes active
task automatic test_commit_busy_end();
  logic [7:0] status;
  longint flip;
  int bank_frames [2];
  longint differing_before;
  start_sources(6'h3F);
  bring_up();
  run_frames(4);

  commit_and_find_flip(flip);
  shadow_write_at(flip + 128, BUSY_TEST_ENTRY, 32'd0, 1'b0, status);
  if (status != 8'h00)
    fail($sformatf("shadow write in the first cycle after the busy time: status %02x, 00 expected", status));
  run_frames(10);

  differing_before = tbm_frames_differing_by_bank();
  commit_and_find_flip(flip);
  bank_frames = '{0, 0};
  repeat (30) begin
    @(out0_frame);
    if (last_type[0] == TYPE_DATA) bank_frames[last_bank[0]]++;
  end
  if (bank_frames[dut.u_core.u_host.bank] < 25)
    fail($sformatf("%0d of 30 frames in the bank of the write", bank_frames[dut.u_core.u_host.bank]));
  if (tbm_frames_differing_by_bank() == differing_before) fail("the write in the first cycle changed no frame");
  $display("commit_busy_end: write in cycle %0d after the flip accepted, %0d frames differ between the banks after it",
           128, tbm_frames_differing_by_bank() - differing_before);
endtask

// In the last busy cycle a shadow write is refused with 02 and STATUS
// shows the commit busy, since the request cycle decides
task automatic test_commit_busy_last();
  logic [31:0] state;
  logic [7:0] status;
  longint flip;
  start_sources(6'h3F);
  bring_up();
  run_frames(4);

  commit_and_find_flip(flip);
  shadow_write_at(flip + 127, BUSY_TEST_ENTRY, 32'(tbm_default_entry(32'(BUSY_TEST_ENTRY))), 1'b1, status);
  if (status != 8'h02)
    fail($sformatf("shadow write in the last busy cycle (127 after the flip): status %02x, 02 expected", status));

  commit_and_find_flip(flip);
  access_at_cycle(flip + 127, 1'b0, REG_STATUS, 32'd0, 1'b1, state, status);
  if (status != 8'h00) fail($sformatf("STATUS read: status %02x", status));
  else if (state[0] != 1'b1 || state[1] != dut.u_core.u_host.bank)
    fail($sformatf("STATUS read in the last busy cycle shows busy %0d and bank %0d, busy 1 and bank %0d expected",
                   state[0], state[1], dut.u_core.u_host.bank));
  run_frames(10);
endtask

// ------------------------------------------------------------------
// counts after a pipeline reset that ends between phases 0 and 3
//
// The reset and a counter clear go in one CONTROL write placed on the bus,
// so that the reset's last cycle is at phase reset_last_phase of event F.
// F and the four events before it give idle frames, and the clear at F's
// phase 0 drops what they counted. From there the counters must equal the
// model over the events after F, which they would not if F sent stubs left
// in the slot buffers.
task automatic test_pipeline_reset_counts();
  int last_phase;
  longint event_f;
  longint value;
  logic [31:0] rdata;
  logic [7:0] status;
  int cycles;
  int first;
  int index [$];
  int read_index [8];
  longint baseline [256];
  longint counted_before;
  realtime limit;
  int compared;
  if (!$value$plusargs("reset_last_phase=%d", last_phase)) last_phase = 3;
  for (int p = 0; p < 4 * TB_ENGINES; p++) index.push_back(64 + p);
  for (int e = 0; e < TB_ENGINES; e++)
    for (int c = 0; c < 5; c++) index.push_back(128 + 8 * e + c);
  for (int k = 240; k < 244; k++) index.push_back(k);
  read_index = '{64, 65, 66, 128, 129, 131, 240, 242};

  tbm_set_source(SOURCE_FULL);
  start_sources(6'h3F);
  bring_up();
  run_frames(4);
  forget_log();
  first = pipe_resets;

  // request in phase 13 + N of F-1: pulse from 3 cycles later, pipe_rst one more
  event_f = longint'(dut.u_core.tl_event) + 2;
  wait_cycle_at(event_f - 1, 13 + last_phase, 4);
  bus_access_in_cycle(1'b1, REG_CONTROL, CONTROL_PIPELINE_RESET | CONTROL_CLEAR, rdata, status, cycles);
  if (status != 8'h00) fail($sformatf("CONTROL write: status %02x", status));
  wait (pipe_resets == first + 1);
  if (pipe_fall[first] - 1 - phase0_cycle[event_f[11:0]] != last_phase)
    fail($sformatf("pipeline reset in cycles %0d to %0d, its last cycle at phase %0d of F, %0d wanted",
                   pipe_rise[first], pipe_fall[first] - 1, pipe_fall[first] - 1 - phase0_cycle[event_f[11:0]],
                   last_phase));
  if (probe_clear_cycle != phase0_cycle[event_f[11:0]])
    fail($sformatf("clear in cycle %0d, F's phase 0 in cycle %0d", probe_clear_cycle, phase0_cycle[event_f[11:0]]));
  $display("pipeline_reset_counts: reset from phase %0d of event %03x to phase %0d of %03x, clear in cycle %0d",
           pipe_rise[first] - phase0_cycle[(event_f - 1) & 'hFFF], (event_f - 1) & 'hFFF,
           pipe_fall[first] - 1 - phase0_cycle[event_f[11:0]], event_f[11:0], probe_clear_cycle);

  // model counts from the frames after F's
  limit = $realtime + 10 * EVENT_PS;
  while (!(last_event[0] == int'(event_f[11:0]) && last_event[1] == int'(event_f[11:0])) && $realtime < limit) #(10ns);
  if ($realtime >= limit) fail("frames of F not seen on both outputs");
  foreach (index[i]) baseline[index[i]] = tbm_count(index[i]);
  counted_before = tbm_counted_events();

  run_frames(12);
  tbm_set_source(SOURCE_EMPTY);
  wait_output_event(future_event(1) + 4, 20);
  snapshot();
  check_idle_frames(first, 1);
  expect_steady_output = 1'b0;
  expect_all_locked = 1'b0;
  for (int n = 0; n < 6; n++) stop_source(n);

  // every count that reached the bank against the model, and the bank
  // itself through SPI for some of them
  compared = 0;
  foreach (index[i]) begin
    compared++;
    if (probe_shown[index[i]] != tbm_count(index[i]) - baseline[index[i]])
      fail($sformatf("counter %0d: %0d counted from the clear to the snapshot, model %0d over the events after F",
                     index[i], probe_shown[index[i]], tbm_count(index[i]) - baseline[index[i]]));
  end
  foreach (read_index[i]) begin
    read_counter(read_index[i], value);
    if (value != probe_shown[read_index[i]])
      fail($sformatf("counter %0d reads %0d, %0d reached the bank", read_index[i], value, probe_shown[read_index[i]]));
  end
  $display("pipeline_reset_counts: %0d counters compared with the model and %0d read over SPI, %0d events after F (copies at port 0: %0d)",
           compared, $size(read_index), tbm_counted_events() - counted_before, probe_shown[64]);
  if (tbm_counted_events() - counted_before < 10) fail("too few events counted after the reset");
endtask

// ------------------------------------------------------------------
// merger counter order at a timeline load
//
// One event E carries stubs, and a timeline set with a snapshot or clear
// pending comes near E's ready cycle, (E+2, 25). A pulse in the ready cycle
// or later leaves E to be counted two cycles after it (the counted branch),
// and an earlier pulse resets the pipeline in time to drop it. The pulse
// comes in the cycle before link 1's frame completes, unless +pulse moves
// it, so that this frame loads the timeline. The read offset is chosen so
// that the load rule puts phase 0 four cycles after the frame (five where
// the reference parity rounds it), the earliest phase 0 that a load can
// bring, and the pending snapshot or clear acts there.
//
// Link 1 lags the earliest source by 14 BX, so its frames complete at phase
// 24. For the counted branch it lags 15 BX and 3.5 ns, which puts them at
// phase 26 and the pulse in the ready cycle. With 15 BX and no skew they
// complete at phase 25, and the pulse comes one cycle before the ready cycle.
longint order_request_cycle = -1;
longint order_arm_cycle = -1;
longint order_arm_latency = -1;
int     order_arm_phase = -1;
longint order_flag_cycle = -1;       // link 1's first frame after the pulse

always @(negedge dut.core_clk) begin
  if (dut.u_core.u_host.u_spi.req) order_request_cycle = core_cycle;
  if (dut.u_core.timeline_arm) begin
    order_arm_cycle = core_cycle;
    order_arm_phase = int'(dut.u_core.tl_phase);
    order_arm_latency = core_cycle - order_request_cycle;
    order_flag_cycle = -1;
  end
  if (dut.u_core.frame_good[1] && order_flag_cycle < 0) order_flag_cycle = core_cycle;
end

// seeds of each merger's engines and the merger's own counts, over SPI
task automatic read_merger_counts(output longint engine_seeds [2], output longint sent [2],
                                  output longint truncated [2]);
  longint value;
  for (int m = 0; m < 2; m++) begin
    engine_seeds[m] = 0;
    for (int e = 6 * m; e < (m == 0 ? 6 : TB_ENGINES); e++) begin
      read_counter_low(131 + 8 * e, value);
      if (value != probe_shown[131 + 8 * e])
        fail($sformatf("counter %0d reads %0d, %0d reached the bank", 131 + 8 * e, value, probe_shown[131 + 8 * e]));
      engine_seeds[m] += value;
    end
    read_counter_low(240 + 2 * m, sent[m]);
    read_counter_low(241 + 2 * m, truncated[m]);
    if (sent[m] != probe_shown[240 + 2 * m] || truncated[m] != probe_shown[241 + 2 * m])
      fail($sformatf("merger %0d reads %0d sent and %0d truncated, %0d and %0d reached the bank", m, sent[m],
                     truncated[m], probe_shown[240 + 2 * m], probe_shown[241 + 2 * m]));
  end
endtask

// A merger sends up to 11 of the seeds in its engines' buffers and counts
// the rest as truncated, so a counted event gives exactly that split.
function automatic string merger_split_error(input int m, input longint engine_seeds, input longint sent,
                                             input longint truncated, input bit counted, input string where);
  longint sent_expected;
  sent_expected = counted ? (engine_seeds < 11 ? engine_seeds : 11) : 0;
  if (sent == sent_expected && truncated == (counted ? engine_seeds - sent_expected : 0)) return "";
  return $sformatf("merger %0d %s: %0d sent and %0d truncated, its engines %0d seeds, %0d and %0d expected", m, where,
                   sent, truncated, engine_seeds, sent_expected, counted ? engine_seeds - sent_expected : 0);
endfunction

task automatic test_merger_counter_order();
  string pending;
  string branch;
  string error;
  string frames_seen;
  int lag;
  real skew_ps;
  int pulse_phase;
  int read_offset;
  int phase_good;
  int phase_seen;
  bit clear_case;
  bit counted;
  longint event_e;
  longint ready_cycle;
  longint flag_cycle;
  longint action_cycle;
  longint engine_seeds [2];
  longint sent [2];
  longint truncated [2];
  longint engine_later [2];
  longint sent_later [2];
  longint truncated_later [2];
  logic [31:0] rdata;
  logic [7:0] status;
  int cycles;

  if (!$value$plusargs("pending=%s", pending)) pending = "snapshot";
  if (!$value$plusargs("branch=%s", branch)) branch = "uncounted";
  if (!$value$plusargs("lag=%d", lag)) lag = branch == "counted" ? 15 : 14;
  if (!$value$plusargs("skew_ps=%f", skew_ps)) skew_ps = branch == "counted" ? 3500.0 : 0.0;
  clear_case = pending == "clear";
  set_offsets({5'd5, 5'd18, 5'd12, 5'd7, 5'(lag), 5'd0});
  source_phase_ps[1] = skew_ps;
  source_wander_ps[1] = 0.0;
  tbm_set_source(SOURCE_EMPTY);
  start_sources(6'h3F);
  bring_up();
  run_frames(4);
  if (order_arm_latency < 0) begin
    fail("no timeline-set pulse seen at bring-up");
    return;
  end

  // the phase of link 1's frame flag, the same in every event
  phase_good = -1;
  for (int e = 0; e < 4; e++) begin
    do @(negedge dut.core_clk); while (!dut.u_core.frame_good[1]);
    phase_seen = int'(dut.u_core.tl_phase);
    if (phase_good >= 0 && phase_seen != phase_good)
      fail($sformatf("link 1 frames complete at phases %0d and %0d", phase_good, phase_seen));
    phase_good = phase_seen;
  end
  if (!$value$plusargs("pulse=%d", pulse_phase)) pulse_phase = phase_good - 1;
  read_offset = lag + 32;
  $display("merger_counter_order: link 1 lags %0d BX and %.0f ps, its frames complete at phase %0d, pulse at phase %0d, read offset %0d",
           lag, skew_ps, phase_good, pulse_phase, read_offset);
  if (pulse_phase >= phase_good || pulse_phase < order_arm_latency) begin
    fail($sformatf("frames at phase %0d and a pulse at phase %0d: no load can follow the pulse at once", phase_good,
                   pulse_phase));
    return;
  end

  reg_write(REG_READ_OFFSET, 32'(read_offset));
  expect_steady_output = 1'b0;
  expect_all_locked = 1'b0;
  forget_log();

  // one event with stubs, E, between empty ones
  event_e = future_event(2);
  while (future_event(0) < event_e - 1) #(1ns);
  tbm_set_source(SOURCE_OVERFLOW);
  while (future_event(0) < event_e) #(1ns);
  tbm_set_source(SOURCE_EMPTY);

  // timeline set with the snapshot or clear, its pulse at pulse_phase of E+2
  probe_snapshot_cycle = -1;
  probe_clear_cycle = -1;
  merger_increment_cycle = -1;
  wait_cycle_at(event_e + 2, pulse_phase - int'(order_arm_latency), 12);
  ready_cycle = phase0_cycle[event_e[11:0]] + 89;
  bus_access_in_cycle(1'b1, REG_CONTROL, CONTROL_TIMELINE_SET | (clear_case ? CONTROL_CLEAR : CONTROL_SNAPSHOT),
                      rdata, status, cycles);
  if (status != 8'h00) fail($sformatf("CONTROL write: status %02x", status));
  wait_events(2);
  action_cycle = clear_case ? probe_clear_cycle : probe_snapshot_cycle;
  counted = order_arm_cycle >= ready_cycle;
  $display("merger_counter_order: event %03x ready in cycle %0d, pulse in cycle %0d (phase %0d), link 1 frame in cycle %0d, merger increments in cycle %0d, %s in cycle %0d",
           event_e[11:0], ready_cycle, order_arm_cycle, order_arm_phase, order_flag_cycle, merger_increment_cycle,
           pending, action_cycle);

  // the cycles against the specification
  if (order_arm_phase != pulse_phase || order_arm_cycle < ready_cycle - 25 || order_arm_cycle > ready_cycle + 6)
    fail($sformatf("pulse at phase %0d in cycle %0d, phase %0d of event %03x wanted", order_arm_phase,
                   order_arm_cycle, pulse_phase, (event_e[11:0] + 2) & 'hFFF));
  if (counted != (branch == "counted"))
    fail($sformatf("pulse %0d cycles after the ready cycle, so the %s branch and not the %s one was reached",
                   order_arm_cycle - ready_cycle, counted ? "counted" : "uncounted", branch));
  flag_cycle = order_flag_cycle;
  if (flag_cycle <= order_arm_cycle || flag_cycle > order_arm_cycle + 8)
    fail($sformatf("link 1 frame in cycle %0d, not right after the pulse in cycle %0d", flag_cycle, order_arm_cycle));
  if (action_cycle != flag_cycle + 4 + phase_good % 2)
    fail($sformatf("%s in cycle %0d, link 1's frame in cycle %0d, %0d cycles after it expected", pending, action_cycle,
                   flag_cycle, 4 + phase_good % 2));
  if (counted && merger_increment_cycle != ready_cycle + 2)
    fail($sformatf("merger increments in cycle %0d, ready cycle %0d", merger_increment_cycle, ready_cycle));
  if (!counted && merger_increment_cycle >= 0)
    fail($sformatf("merger increments in cycle %0d after a pulse before the ready cycle %0d", merger_increment_cycle,
                   ready_cycle));

  read_offset_bx = read_offset;
  latency_ps = -1.0;
  wait_all_locked(20);
  wait_output_event(event_e + 8, 20);

  // frames of out 0 around E, for the log only (d data, i idle, - none)
  frames_seen = "";
  for (longint e = event_e - 2; e <= event_e + 6; e++)
    frames_seen = {frames_seen, $sformatf(" %03x:%s", e[11:0], log_order[e[11:0]] < 0 ? "-" :
                                          log_type[e[11:0]] == TYPE_DATA ? "d" :
                                          log_type[e[11:0]] == TYPE_IDLE ? "i" : "t")};
  $display("merger_counter_order: out 0 frames%s", frames_seen);

  if (clear_case) begin
    // what the clear dropped, at the bank's inputs
    for (int m = 0; m < 2; m++) begin
      engine_seeds[m] = 0;
      for (int e = 6 * m; e < (m == 0 ? 6 : TB_ENGINES); e++) engine_seeds[m] += probe_cleared[131 + 8 * e];
      $display("merger_counter_order: cleared for merger %0d: engines %0d seeds, %0d sent and %0d truncated", m,
               engine_seeds[m], probe_cleared[240 + 2 * m], probe_cleared[241 + 2 * m]);
      if (engine_seeds[m] == 0) fail($sformatf("merger %0d: no seed before the clear, the case was not reached", m));
      error = merger_split_error(m, engine_seeds[m], probe_cleared[240 + 2 * m], probe_cleared[241 + 2 * m], counted,
                                 "before the clear");
      if (error != "") fail(error);
    end

    // nothing of E may be counted after the clear
    snapshot();
    read_merger_counts(engine_seeds, sent, truncated);
    for (int m = 0; m < 2; m++) begin
      $display("merger_counter_order: after the clear, merger %0d: engines %0d seeds, %0d sent and %0d truncated", m,
               engine_seeds[m], sent[m], truncated[m]);
      if (engine_seeds[m] != 0 || sent[m] != 0 || truncated[m] != 0)
        fail($sformatf("merger %0d: engines %0d seeds, %0d sent and %0d truncated after the clear, none expected", m,
                       engine_seeds[m], sent[m], truncated[m]));
    end
  end else begin
    // the snapshot at the load, then one later, which must add nothing
    read_merger_counts(engine_seeds, sent, truncated);
    snapshot();
    read_merger_counts(engine_later, sent_later, truncated_later);
    for (int m = 0; m < 2; m++) begin
      $display("merger_counter_order: snapshot at the load, merger %0d: engines %0d seeds, %0d sent and %0d truncated; later %0d, %0d and %0d",
               m, engine_seeds[m], sent[m], truncated[m], engine_later[m], sent_later[m], truncated_later[m]);
      if (engine_seeds[m] == 0) fail($sformatf("merger %0d: no seed in the snapshot, the case was not reached", m));
      error = merger_split_error(m, engine_seeds[m], sent[m], truncated[m], counted, "in the snapshot at the load");
      if (error != "") fail(error);
      if (engine_later[m] != engine_seeds[m] || sent_later[m] != sent[m] || truncated_later[m] != truncated[m])
        fail($sformatf("merger %0d: counted after the snapshot at the load (engines %0d to %0d, sent %0d to %0d, truncated %0d to %0d)",
                       m, engine_seeds[m], engine_later[m], sent[m], sent_later[m], truncated[m], truncated_later[m]));
    end
  end
  for (int n = 0; n < 6; n++) stop_source(n);
endtask
