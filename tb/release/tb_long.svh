// Long run at one occupancy, included by tb_tests.svh

// Every frame is checked against the model as in the short tests. After the
// last event the counters are read over SPI and must equal the model's sums,
// and the totals are printed in one line for scripts/long_rates.py.
task automatic test_long_rates();
  string occupancy;
  int kind;
  longint events;
  longint first;
  longint last;
  longint value;
  longint done;
  longint totals [11];
  int mismatches;
  logic [31:0] config_word;
  int engines;

  if (!$value$plusargs("occupancy=%s", occupancy)) occupancy = "nominal";
  if (!$value$plusargs("events=%d", events)) events = 1000;
  case (occupancy)
    "nominal": kind = SOURCE_NOMINAL;
    "high":    kind = SOURCE_HIGH;
    "full":    kind = SOURCE_FULL;
    default: begin
      fail($sformatf("unknown occupancy %s", occupancy));
      return;
    end
  endcase

  for (int n = 0; n < 6; n++) source_type[n] = TYPE_IDLE;
  start_sources(6'h3F);
  bring_up();
  run_frames(4);

  // data from first to last, idle before and after, so the counters hold exactly these events
  tbm_set_source(kind);
  first = future_event(3);
  last = first + events;
  switch_type_at(first, 6'h3F, TYPE_DATA);
  wait_output_event(first + 2, 20);
  switch_type_at(last, 6'h3F, TYPE_IDLE);

  // The 12-bit event number wraps every 4096 events, so the wait for the
  // last one starts only a few events before it.
  done = 2;
  while (done + 1000 < events + 4) begin
    wait_events(1000);
    done += 1000;
    if (done % 10000 < 1000) $display("long_rates: about %0d of %0d events at %0t ps", done, events, $time);
  end
  wait_output_event(last + 4, 1100);
  snapshot();

  expect_steady_output = 1'b0;
  expect_all_locked = 1'b0;
  for (int n = 0; n < 6; n++) stop_source(n);

  // copies accepted and truncated, pairs sent and truncated, outers untested,
  // seeds accepted and truncated, merger seeds sent and truncated per merger
  for (int i = 0; i < 11; i++) totals[i] = 0;
  mismatches = 0;
  reg_read(24'h000004, config_word);  // CONFIG
  engines = int'(config_word[7:0]);
  if (engines < 12) fail($sformatf("CONFIG gives %0d engines", engines));
  for (int p = 0; p < 2 * engines; p++)
    for (int c = 0; c < 2; c++) begin
      read_counter(64 + 2 * p + c, value);
      if (value != tbm_count(64 + 2 * p + c)) mismatches++;
      totals[c] += value;
    end
  for (int e = 0; e < engines; e++)
    for (int c = 0; c < 5; c++) begin
      read_counter(128 + 8 * e + c, value);
      if (value != tbm_count(128 + 8 * e + c)) mismatches++;
      totals[2 + c] += value;
    end
  for (int m = 0; m < 2; m++)
    for (int c = 0; c < 2; c++) begin
      read_counter(240 + 2 * m + c, value);
      if (value != tbm_count(240 + 2 * m + c)) mismatches++;
      totals[7 + 2 * m + c] += value;
    end
  if (mismatches != 0)
    fail($sformatf("%0d of %0d counters differ from the model", mismatches, 9 * engines + 4));

  $display("long_rates: occupancy %s events %0d counted %0d copies %0d copies_truncated %0d pairs %0d pairs_truncated %0d outer_untested %0d seeds %0d seeds_truncated %0d merger0_sent %0d merger0_truncated %0d merger1_sent %0d merger1_truncated %0d counter_mismatches %0d",
           occupancy, events, tbm_counted_events(), totals[0], totals[1], totals[2], totals[3], totals[4],
           totals[5], totals[6], totals[7], totals[8], totals[9], totals[10], mismatches);
endtask
