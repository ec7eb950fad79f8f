// Tests of the thirteenth engine: its pair, tables and counters, and merger 1 over seven engines

localparam logic [23:0] REG_CONFIG = 24'h000004;
localparam logic [23:0] ENGINE12_WINDOW = 24'h2C0000;
localparam logic [23:0] ENGINE12_INVDR = 24'h2C1000;
localparam logic [23:0] ENGINE12_CUTS = 24'h2C2000;
localparam logic [23:0] LAYER_PAIR_ALL = 24'h170000;

// Events of one source kind between empty ones, until the last of them has
// left the outputs. Empty events count nothing, so a snapshot taken after
// them holds exactly the counts of the events that the model checked.
task automatic traffic_between_empty(input int kind, input int events, output longint first, output longint last);
  first = future_event(0) + 1;
  tbm_set_source(kind);
  while (future_event(0) < first + events - 1) #(EVENT_PS / 4.0);
  tbm_set_source(SOURCE_EMPTY);
  last = future_event(0);
  wait_output_event(last + 4, 40);
endtask

task automatic expect_counter_zero(input int index, input string when);
  logic [31:0] low;
  logic [31:0] high;
  reg_read(24'(32'h010000 + 8 * index), low);
  reg_read(24'(32'h010004 + 8 * index), high);
  if (low != 32'd0 || high != 32'd0) fail($sformatf("counter %0d %s reads %08x %08x, zero expected", index, when, high, low));
endtask

task automatic shadow_entry(input logic [23:0] address, input logic [31:0] data, input int bank);
  logic [7:0] status;
  reg_write_status(address, data, status);
  if (status != 8'h00) fail($sformatf("shadow write %06x: status %02x", address, status));
  else tbm_table_write(bank, int'(address), int'(data));
endtask

// A commit placed on the bus in phase 2, so that its flip at the next phase
// 0 is found before an access 64 cycles after it must be placed
task automatic commit_in_phase(output longint flip_cycle);
  logic [31:0] rdata;
  logic [7:0] status;
  longint previous_flip;
  realtime limit;
  int cycles;
  previous_flip = bank_flip_cycle;
  wait_cycle_at(longint'(dut.u_core.tl_event) + 1, 2, 4);
  bus_access_in_cycle(1'b1, REG_CONTROL, CONTROL_COMMIT, rdata, status, cycles);
  if (status != 8'h00) fail($sformatf("commit: status %02x", status));
  limit = $realtime + EVENT_PS;
  while (bank_flip_cycle == previous_flip && $realtime < limit) @(negedge dut.core_clk);
  flip_cycle = bank_flip_cycle;
  if (flip_cycle == previous_flip) fail("commit: no bank flip within an event");
  else if (phase0_cycle[int'(dut.u_core.tl_event)] != flip_cycle)
    fail($sformatf("bank flipped in cycle %0d, not at the next phase 0", flip_cycle));
endtask

task automatic wait_out1_bank(input int bank, input int timeout_events);
  realtime limit;
  limit = $realtime + timeout_events * EVENT_PS;
  while (!(last_type[1] == TYPE_DATA && last_bank[1] == bank) && $realtime < limit) #(EVENT_PS / 4.0);
  if ($realtime >= limit) fail($sformatf("out 1 sent no data frame on bank %0d in %0d events", bank, timeout_events));
endtask

// ------------------------------------------------------------------
// engine 12's pair through ports 24 and 25

// Stubs of engine 12's two layers, at nominal occupancy or with every link
// full (+occupancy=full), after empty events. Every frame is checked against
// the model, and after the traffic the counters of ports 24 and 25, engine
// 12 and both mergers must equal the model's sums.
task automatic test_engine12_pair();
  string occupancy;
  int kind;
  int inner;
  int outer;
  longint first;
  longint last;
  longint frames_before;
  longint value;
  int required [$];
  if (!$value$plusargs("occupancy=%s", occupancy)) occupancy = "nominal";
  kind = occupancy == "full" ? SOURCE_ENGINE12_FULL : SOURCE_ENGINE12;
  if (occupancy != "full" && occupancy != "nominal") fail($sformatf("unknown occupancy %s", occupancy));
  engine12_layers(inner, outer);
  check_seed_engines = 1'b1;
  tbm_set_source(SOURCE_EMPTY);
  start_sources(6'h3F);
  bring_up();
  run_frames(4);

  frames_before = engine12_seed_frames;
  traffic_between_empty(kind, 40, first, last);
  snapshot();
  expect_steady_output = 1'b0;
  expect_all_locked = 1'b0;
  for (int n = 0; n < 6; n++) stop_source(n);

  compare_engine12_counters("after the traffic");
  for (int k = 240; k < 244; k++) begin
    read_counter(k, value);
    if (value != tbm_count(k)) fail($sformatf("counter %0d reads %0d, model %0d", k, value, tbm_count(k)));
  end

  // what the traffic must reach, so that the comparison above means something
  required = '{112, 114, 224, 227, 242};
  if (kind == SOURCE_ENGINE12_FULL) required = {required, 113, 115, 225, 226, 228};
  foreach (required[i])
    if (tbm_count(required[i]) == 0)
      fail($sformatf("counter %0d: the model counts nothing in the %s traffic", required[i], occupancy));
  $display("engine12_pair: events %03x to %03x at %s occupancy, %0d engine 12 seeds sent in %0d out 1 frames",
           first[11:0], last[11:0], occupancy, engine12_seed_words, engine12_seed_frames - frames_before);
  if (engine12_seed_frames - frames_before < (last - first + 1) / 2)
    fail($sformatf("only %0d of %0d out 1 frames held a seed of engine 12", engine12_seed_frames - frames_before,
                   last - first + 1));
endtask

// ------------------------------------------------------------------
// engine 12's tables rewritten and committed

// Narrower cuts, a scaled inverse dr and a pair window of the same region
// only go into the shadow bank and are committed, then the odd r-or-z bins of
// the inner layer are moved from port 24 to port 25 in the other bank and
// committed. After each commit engine 12 must follow the new tables as the
// model does, with fewer seeds than the default tables give and, after the
// second, fewer copies at port 24 and more at port 25. Two writes during the
// first commit's busy time are refused with 02 and one in the first cycle
// after the second is accepted.
task automatic test_engine12_tables();
  int inner;
  int outer;
  int dr;
  int shadow;
  int index;
  logic [31:0] state;
  logic [31:0] rdata;
  logic [31:0] value;
  logic [31:0] z0_cut;
  logic [23:0] address;
  logic [7:0] status;
  longint flip;
  longint differing;
  engine12_layers(inner, outer);
  dr = tbm_crafted_dr(ENGINE_TWELVE);
  check_seed_engines = 1'b1;
  tbm_set_source(SOURCE_EMPTY);
  start_sources(6'h3F);
  bring_up();
  tbm_set_source(SOURCE_ENGINE12);
  run_frames(12);

  // new cuts, inverse dr around the crafted tracks' dr, and window
  reg_read(REG_STATUS, state);
  shadow = state[1] ? 0 : 1;
  shadow_entry(ENGINE12_CUTS, 32'(tbm_default_entry(int'(ENGINE12_CUTS))) / 4, shadow);
  z0_cut = 32'(tbm_default_entry(int'(ENGINE12_CUTS + 24'd4))) / 2;
  shadow_entry(ENGINE12_CUTS + 24'd4, z0_cut, shadow);
  for (int d = (dr > 3 ? dr - 3 : 1); d <= (dr > 3 ? dr + 3 : 7); d++) begin
    address = ENGINE12_INVDR + 24'(4 * d);
    shadow_entry(address, 32'(tbm_default_entry(int'(address))) * 7 / 8, shadow);
  end
  for (int region = 0; region < 8; region++) begin
    address = ENGINE12_WINDOW + 24'(4 * (region << 4));
    value = 32'(tbm_default_entry(int'(address)));
    shadow_entry(address, (value & ~32'hFF) | (32'd1 << region), shadow);
  end

  // The shadow bank is the old active one while the commit is busy. Both
  // refused writes would remove engine 12's seeds from it.
  commit_in_phase(flip);
  access_at_cycle(flip + 64, 1'b1, ENGINE12_CUTS, 32'd0, 1'b1, rdata, status);
  if (status != 8'h02) fail($sformatf("engine 12 cut write 64 cycles into the busy time: status %02x, 02 expected", status));
  access_at_cycle(flip + 127, 1'b1, ENGINE12_WINDOW, 32'd0, 1'b1, rdata, status);
  if (status != 8'h02) fail($sformatf("engine 12 window write in the last busy cycle: status %02x, 02 expected", status));

  wait_out1_bank(shadow, 12);
  tbm_sums_clear();
  differing = tbm_frames_differing_from_default(1);
  run_frames(30);
  $display("engine12_tables: new cuts, inverse dr and window on bank %0d, %0d engine 12 seeds, %0d with the default tables, %0d out 1 frames differ from them",
           shadow, tbm_sum(0, 227), tbm_sum(1, 227), tbm_frames_differing_from_default(1) - differing);
  if (tbm_sum(0, 227) == 0) fail("no engine 12 seed with the new tables");
  if (tbm_sum(0, 227) >= tbm_sum(1, 227))
    fail($sformatf("the new tables passed %0d engine 12 seeds, the default tables %0d", tbm_sum(0, 227), tbm_sum(1, 227)));
  if (tbm_frames_differing_from_default(1) == differing) fail("the new engine 12 tables changed no out 1 frame");

  // odd bins of the inner layer to port 25 in place of port 24
  reg_read(REG_STATUS, state);
  shadow = state[1] ? 0 : 1;
  if (inner >= 0)
    for (int bin = 1; bin < 16; bin += 2) begin
      index = (inner << 4) | bin;
      address = LAYER_PAIR_ALL + 24'(4 * index);
      value = 32'(tbm_default_entry(int'(address)));
      shadow_entry(address, (value & ~(32'd1 << 24)) | (32'd1 << 25), shadow);
    end
  commit_in_phase(flip);
  access_at_cycle(flip + 128, 1'b1, ENGINE12_CUTS + 24'd4, z0_cut, 1'b0, rdata, status);
  if (status != 8'h00)
    fail($sformatf("engine 12 cut write in the first cycle after the busy time: status %02x, 00 expected", status));

  wait_out1_bank(shadow, 12);
  tbm_sums_clear();
  run_frames(30);
  $display("engine12_tables: bins moved on bank %0d, port 24 took %0d copies (%0d with the default mask), port 25 %0d (%0d), %0d engine 12 seeds",
           shadow, tbm_sum(0, 112), tbm_sum(1, 112), tbm_sum(0, 114), tbm_sum(1, 114), tbm_sum(0, 227));
  if (tbm_sum(0, 112) >= tbm_sum(1, 112) || tbm_sum(0, 114) <= tbm_sum(1, 114))
    fail($sformatf("ports 24 and 25 took %0d and %0d copies with the moved bins, %0d and %0d with the default mask",
                   tbm_sum(0, 112), tbm_sum(0, 114), tbm_sum(1, 112), tbm_sum(1, 114)));
  if (tbm_sum(0, 227) == 0) fail("no engine 12 seed with the moved bins");

  tbm_set_source(SOURCE_EMPTY);
  wait_output_event(future_event(1) + 4, 20);
  snapshot();
  expect_steady_output = 1'b0;
  expect_all_locked = 1'b0;
  for (int n = 0; n < 6; n++) stop_source(n);
  compare_engine12_counters("after both commits");
endtask

// ------------------------------------------------------------------
// engine 12's counters, CONFIG and the slots past them

task automatic test_engine12_counters();
  logic [31:0] config_value;
  longint values [9];
  longint baseline [9];
  longint first;
  longint last;
  int inner;
  int outer;
  int spare [6];
  spare = '{116, 127, 229, 231, 232, 239};
  engine12_layers(inner, outer);
  tbm_set_source(SOURCE_EMPTY);
  start_sources(6'h3F);
  bring_up();
  run_frames(4);

  reg_read(REG_CONFIG, config_value);
  $display("engine12_counters: CONFIG %08x", config_value);
  if (int'(config_value[7:0]) != tbm_engines())
    fail($sformatf("CONFIG %08x gives %0d engines, %0d expected", config_value, config_value[7:0], tbm_engines()));
  if (config_value[15:8] != 8'd8 || config_value[23:16] != 8'd6)
    fail($sformatf("CONFIG %08x: queue depth %0d and %0d links", config_value, config_value[15:8], config_value[23:16]));

  // full traffic, then a snapshot
  traffic_between_empty(SOURCE_ENGINE12_FULL, 24, first, last);
  snapshot();
  read_engine12_counters(values);
  foreach (ENGINE12_COUNTERS[i]) begin
    baseline[i] = tbm_count(ENGINE12_COUNTERS[i]);
    if (values[i] != baseline[i])
      fail($sformatf("counter %0d reads %0d, model %0d", ENGINE12_COUNTERS[i], values[i], baseline[i]));
    if (baseline[i] == 0) fail($sformatf("counter %0d: the model counts nothing in the full traffic", ENGINE12_COUNTERS[i]));
  end
  foreach (spare[i]) expect_counter_zero(spare[i], "after the full traffic");
  $display("engine12_counters: events %03x to %03x, counters %0d %0d %0d %0d, %0d %0d %0d %0d %0d", first[11:0],
           last[11:0], values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7], values[8]);

  // snapshot and clear in one write, in empty events: the counts before the clear
  reg_write(REG_CONTROL, CONTROL_SNAPSHOT | CONTROL_CLEAR);
  wait_events(2);
  read_engine12_counters(values);
  foreach (ENGINE12_COUNTERS[i])
    if (values[i] != baseline[i])
      fail($sformatf("counter %0d in the snapshot with the clear reads %0d, %0d before it", ENGINE12_COUNTERS[i],
                     values[i], baseline[i]));

  // nominal traffic after the clear
  traffic_between_empty(SOURCE_ENGINE12, 24, first, last);
  snapshot();
  read_engine12_counters(values);
  foreach (ENGINE12_COUNTERS[i])
    if (values[i] != tbm_count(ENGINE12_COUNTERS[i]) - baseline[i])
      fail($sformatf("counter %0d reads %0d after the clear, model %0d since it", ENGINE12_COUNTERS[i], values[i],
                     tbm_count(ENGINE12_COUNTERS[i]) - baseline[i]));
  foreach (values[i])
    if ((i == 0 || i == 2 || i == 4 || i == 7) && values[i] == 0)
      fail($sformatf("counter %0d counted nothing in the nominal traffic", ENGINE12_COUNTERS[i]));
  $display("engine12_counters: after the clear, events %03x to %03x, counters %0d %0d %0d %0d, %0d %0d %0d %0d %0d",
           first[11:0], last[11:0], values[0], values[1], values[2], values[3], values[4], values[5], values[6],
           values[7], values[8]);

  // a clear alone
  reg_write(REG_CONTROL, CONTROL_CLEAR);
  wait_events(2);
  snapshot();
  expect_steady_output = 1'b0;
  expect_all_locked = 1'b0;
  for (int n = 0; n < 6; n++) stop_source(n);
  foreach (ENGINE12_COUNTERS[i]) expect_counter_zero(ENGINE12_COUNTERS[i], "after a clear");
  foreach (spare[i]) expect_counter_zero(spare[i], "after a clear");
endtask

// ------------------------------------------------------------------
// merger 1 over engines 6 to 12

// Crafted events give every engine of merger 1 one, four or nine seeds. In
// each out 1 frame the engines of the seeds must follow the specification's
// rule from the seed counts that the model gives: start at engine
// 6 + (E mod 7), one seed a step from the next engine that still holds one,
// at most eleven, the merge truncation flag set when seeds are left. The
// merger counters must then equal the sums of the frames.
task automatic test_merger_seven();
  int group;
  longint first;
  longint last;
  longint frames_seen;
  realtime limit;
  int number;
  int offset;
  int seeds [7];
  int remaining [7];
  int expected [11];
  int expected_count;
  int total;
  int count;
  int pointer;
  int engine;
  int checked;
  int in_a_row;
  int longest_row;
  bit good;
  bit [6:0] starts_seen;
  longint sent_expected;
  longint truncated_expected;
  longint value;
  string order;
  check_seed_engines = 1'b1;
  group = tbm_engines() - 6;
  if (group != 7) fail($sformatf("merger 1 takes %0d engines, 7 expected", group));
  tbm_set_source(SOURCE_EMPTY);
  start_sources(6'h3F);
  bring_up();
  run_frames(4);

  first = future_event(0) + 1;
  tbm_set_source(SOURCE_MERGER_SEVEN);
  last = -1;
  checked = 0;
  in_a_row = 0;
  longest_row = 0;
  starts_seen = '0;
  sent_expected = 0;
  truncated_expected = 0;
  frames_seen = out_frames[1];
  limit = $realtime + 60 * EVENT_PS;
  while ($realtime < limit) begin
    if (last < 0 && future_event(0) >= first + 20) begin
      tbm_set_source(SOURCE_EMPTY);
      last = future_event(0);
    end
    #(EVENT_PS / 8.0);
    if (out_frames[1] == frames_seen) continue;
    if (out_frames[1] != frames_seen + 1) fail("out 1: a frame passed unchecked");
    frames_seen = out_frames[1];
    if (out_words[1][0][55:54] != 2'(TYPE_DATA)) continue;
    number = int'(out_words[1][0][53:42]);
    offset = event_distance(int'(first[11:0]), number);
    if (offset > 100) continue;
    if (last >= 0 && offset > last - first) break;

    // the rule, from the model's seed counts
    total = 0;
    good = 1'b1;
    for (int g = 0; g < 7; g++) begin
      seeds[g] = tbm_event_engine_seeds(number, 6 + g);
      if (seeds[g] < 0) begin
        fail($sformatf("event %03x: not checked by the model", number));
        seeds[g] = 0;
        good = 1'b0;
      end else if (seeds[g] == 0) begin
        fail($sformatf("event %03x: engine %0d holds no seed", number, 6 + g));
        seeds[g] = 0;
        good = 1'b0;
      end
      remaining[g] = seeds[g];
      total += seeds[g];
    end
    pointer = number % 7;
    expected_count = 0;
    for (int step = 0; step < 11; step++) begin
      engine = -1;
      for (int k = 0; k < 7 && engine < 0; k++)
        if (remaining[(pointer + k) % 7] > 0) engine = (pointer + k) % 7;
      if (engine < 0) break;
      expected[expected_count++] = 6 + engine;
      remaining[engine]--;
      pointer = (engine + 1) % 7;
    end

    count = int'(out_words[1][0][41:38]);
    order = "";
    for (int w = 1; w <= count && w < 12; w++) order = {order, $sformatf(" %0d", out_words[1][w][63:60])};
    if (checked < 8)
      $display("merger_seven: event %03x, E mod 7 = %0d, engines hold %0d %0d %0d %0d %0d %0d %0d, sent from engines%s",
               number, number % 7, seeds[0], seeds[1], seeds[2], seeds[3], seeds[4], seeds[5], seeds[6], order);
    if (total <= 11) begin
      fail($sformatf("event %03x: merger 1's engines hold only %0d seeds", number, total));
      good = 1'b0;
    end
    if (count != expected_count) begin
      fail($sformatf("event %03x: %0d seeds sent, %0d expected", number, count, expected_count));
      good = 1'b0;
    end
    if (out_words[1][0][22] != (total > expected_count)) begin
      fail($sformatf("event %03x: merge truncation flag %0d with %0d seeds held and %0d sent", number,
                     out_words[1][0][22], total, count));
      good = 1'b0;
    end
    for (int w = 1; w <= count && w <= expected_count; w++)
      if (int'(out_words[1][w][63:60]) != expected[w - 1]) begin
        fail($sformatf("event %03x: seed %0d from engine %0d, engine %0d expected (sent from engines%s)", number, w,
                       out_words[1][w][63:60], expected[w - 1], order));
        good = 1'b0;
        break;
      end

    sent_expected += expected_count;
    truncated_expected += total - expected_count;
    checked++;
    if (good) begin
      in_a_row++;
      starts_seen[number % 7] = 1'b1;
      if (in_a_row > longest_row) longest_row = in_a_row;
    end else begin
      in_a_row = 0;
    end
  end
  $display("merger_seven: %0d crafted events checked, %0d in a row followed the rule, starts seen %07b", checked,
           longest_row, starts_seen);
  if (checked < 14) fail($sformatf("only %0d crafted events checked at out 1", checked));
  if (longest_row < 7 || starts_seen != 7'h7F)
    fail($sformatf("%0d events in a row followed the rule, starts %07b, seven in a row from every engine expected",
                   longest_row, starts_seen));

  wait_output_event(future_event(1) + 4, 20);
  snapshot();
  expect_steady_output = 1'b0;
  expect_all_locked = 1'b0;
  for (int n = 0; n < 6; n++) stop_source(n);
  read_counter(242, value);
  if (value != tbm_count(242) || value != sent_expected)
    fail($sformatf("counter 242 reads %0d, model %0d, frames %0d", value, tbm_count(242), sent_expected));
  read_counter(243, value);
  if (value != tbm_count(243) || value != truncated_expected)
    fail($sformatf("counter 243 reads %0d, model %0d, frames %0d", value, tbm_count(243), truncated_expected));
  $display("merger_seven: merger 1 sent %0d seeds and truncated %0d", sent_expected, truncated_expected);
endtask
