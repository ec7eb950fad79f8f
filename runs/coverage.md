# Line coverage of the RTL by the top-level tests

`make coverage` runs `tb/release/coverage.sh`. It builds the model library
(`make -C model lib`) and then the top-level testbench `tb_top` with Verilator
(`--binary --timing --coverage-line`, `L1TT_SIM` defined) from the files of
`flow/rtl_files.f`, the primitive models of `sim/ecp5`, the HyperRAM model
`tb/hram/hyperram_model.sv` and `tb/release/cov_model.cpp`. It runs the 36
lines of `tests/cases/tb/tests.txt` three at a time, each with its own
coverage file and a limit of 3,000 s, merges the 36 files with
`verilator_coverage` and annotates every source. `scripts/coverage_report.py`
reads the annotated copies of the files in `flow/rtl_files.f` only, so the
testbench and the models are not counted. It writes the table below and the
list of uncovered lines (`build/coverage/uncovered.txt`), and it fails under
90%. The script also fails when a run failed, although the figure still counts
that run's lines.

A line counts as covered only when every coverage point on it was hit. With
`--coverage-line`, Verilator puts a point on each branch of an `if` and of a
`?:` and on each `case` item, so a line whose condition only ever went one way
is counted as uncovered ("partly"). Every parameterized copy of a module (each
engine, each tagger) keeps its own points, so a line is also partly covered
when one copy missed a branch that the others took. No line is excluded.

## Thirteen engines (0137b7f)

`make coverage` in the release checks of 0137b7f (`runs/release_checks.md`),
with thirteen engines and the lines of `tests/cases/tb/tests.txt` and
`tests/cases/tb/tests_release.txt` (73 runs, six at a time, all passed):
95.7% of 2,699 lines, 96.7% with the partly covered lines, 115 uncovered.
The uncovered lines are those of bc38168 less two that the engine 12 tests
now reach (the host's all-tagger table select and one tagger line), with the
receive training's line numbers moved by the tap movers' registers. The
module table and the list below are of bc38168 and were not redone line by
line.

## Release run of bc38168

The coverage step of the third release run, of bc38168
(`runs/release_1.1.md`), ran the 67 lines of the list and every run passed.
It gave 95.6% of 2,671 lines, and 96.7% with the partly covered lines
counted. The 117 uncovered lines were compared with those of the 677d802 run
by their text: the two lists are the same lines, moved only in their line
numbers, so every line added for this run (the reset tree and its early
request pulse, the per-link register resets, the merger's one-hot select, the
HyperRAM trailer flags) is covered in full.

```
module                 file                             lines covered  partly  percent
cdc_fifo               rtl/common/cdc_fifo.sv              33      33       0   100.0%
cdc_sync               rtl/common/cdc_sync.sv               7       7       0   100.0%
engine_calc            rtl/engine/engine_calc.sv          100      96       4    96.0%
engine_port            rtl/engine/engine_port.sv          108     108       0   100.0%
engine_slice           rtl/engine/engine_slice.sv         212     209       3    98.6%
host_counters          rtl/host/host_counters.sv           99      93       1    93.9%
host_spi               rtl/host/host_spi.sv                62      61       1    98.4%
l1tt_host              rtl/host/l1tt_host.sv              293     291       2    99.3%
rx_capture             rtl/rx/rx_capture.sv                11      11       0   100.0%
rx_link                rtl/rx/rx_link.sv                  235     220       4    93.6%
rx_train               rtl/rx/rx_train.sv                 263     246       4    93.5%
timeline               rtl/rx/timeline.sv                  41      41       0   100.0%
spy_buffer             rtl/spy/spy_buffer.sv                6       6       0   100.0%
spy_core               rtl/spy/spy_core.sv                399     391       4    98.0%
spy_hram               rtl/spy/spy_hram.sv                260     259       0    99.6%
spy_io                 rtl/spy/spy_io.sv                   19      18       1    94.7%
slot_buffer            rtl/tagger/slot_buffer.sv           14      13       1    92.9%
tagger                 rtl/tagger/tagger.sv                32      31       1    96.9%
l1tt_bcast             rtl/top/l1tt_bcast.sv                8       8       0   100.0%
l1tt_bcast_row         rtl/top/l1tt_bcast_row.sv            5       5       0   100.0%
l1tt_core              rtl/top/l1tt_core.sv               143     117       0    81.8%
l1tt_merger            rtl/top/l1tt_merger.sv             222     195       0    87.8%
l1tt_reset_sync        rtl/top/l1tt_reset_sync.sv          13      13       0   100.0%
l1tt_resets            rtl/top/l1tt_resets.sv               1       1       0   100.0%
l1tt_top               rtl/top/l1tt_top.sv                  4       4       0   100.0%
l1tt_tx                rtl/top/l1tt_tx.sv                   7       7       0   100.0%
l1tt_tx_link           rtl/top/l1tt_tx_link.sv             50      50       0   100.0%
l1tt_tx_phase          rtl/top/l1tt_tx_phase.sv            24      20       2    83.3%
total                                                    2671    2554      28    95.6%
A line counts as covered when every coverage point on it was hit. With the partly covered lines counted too: 96.7%
```

## Release run of 677d802

The coverage step of the second release run, of 677d802
(`runs/release_1.1.md`), ran the 67 lines of the present list, with both
branches of `merger_counter_order`, and every run passed. It gave 95.5% of
2,618 lines, and 96.6% with the partly covered lines counted. The timeline and
the reset synchronizer, both changed for this run, are covered in full. The
117 uncovered lines were not gone through line by line, so whether any of
them is a new line of the spy, host or engine decodes was not checked.

```
module                 file                             lines covered  partly  percent
cdc_fifo               rtl/common/cdc_fifo.sv              33      33       0   100.0%
cdc_sync               rtl/common/cdc_sync.sv               7       7       0   100.0%
engine_calc            rtl/engine/engine_calc.sv          100      96       4    96.0%
engine_port            rtl/engine/engine_port.sv          108     108       0   100.0%
engine_slice           rtl/engine/engine_slice.sv         212     209       3    98.6%
host_counters          rtl/host/host_counters.sv           99      93       1    93.9%
host_spi               rtl/host/host_spi.sv                62      61       1    98.4%
l1tt_host              rtl/host/l1tt_host.sv              270     268       2    99.3%
rx_capture             rtl/rx/rx_capture.sv                11      11       0   100.0%
rx_link                rtl/rx/rx_link.sv                  235     220       4    93.6%
rx_train               rtl/rx/rx_train.sv                 263     246       4    93.5%
timeline               rtl/rx/timeline.sv                  41      41       0   100.0%
spy_buffer             rtl/spy/spy_buffer.sv                6       6       0   100.0%
spy_core               rtl/spy/spy_core.sv                399     391       4    98.0%
spy_hram               rtl/spy/spy_hram.sv                250     249       0    99.6%
spy_io                 rtl/spy/spy_io.sv                   19      18       1    94.7%
slot_buffer            rtl/tagger/slot_buffer.sv           14      13       1    92.9%
tagger                 rtl/tagger/tagger.sv                32      31       1    96.9%
l1tt_bcast             rtl/top/l1tt_bcast.sv                8       8       0   100.0%
l1tt_bcast_row         rtl/top/l1tt_bcast_row.sv            5       5       0   100.0%
l1tt_core              rtl/top/l1tt_core.sv               132     106       0    80.3%
l1tt_merger            rtl/top/l1tt_merger.sv             213     186       0    87.3%
l1tt_reset_sync        rtl/top/l1tt_reset_sync.sv          13      13       0   100.0%
l1tt_resets            rtl/top/l1tt_resets.sv               1       1       0   100.0%
l1tt_top               rtl/top/l1tt_top.sv                  4       4       0   100.0%
l1tt_tx                rtl/top/l1tt_tx.sv                   7       7       0   100.0%
l1tt_tx_link           rtl/top/l1tt_tx_link.sv             50      50       0   100.0%
l1tt_tx_phase          rtl/top/l1tt_tx_phase.sv            24      20       2    83.3%
total                                                    2618    2501      28    95.5%
A line counts as covered when every coverage point on it was hit. With the partly covered lines counted too: 96.6%
```

## Release 1.1

The coverage step of the release run of 598e64d (`runs/release_1.1.md`) ran
the 62 lines of the present list, which now holds the corner-case tests of
the spy, the host port, the link and output frames and the counts. It gave
95.3% of 2,470 lines, and 96.4% with the partly covered lines counted. The
step failed, because one run failed (`spy_last_flag`, fixed after the release
commit); the figure counts that run's lines. The uncovered lines were not
gone through line by line for this release.

```
module                 file                             lines covered  partly  percent
cdc_fifo               rtl/common/cdc_fifo.sv              33      33       0   100.0%
cdc_sync               rtl/common/cdc_sync.sv               7       7       0   100.0%
engine_calc            rtl/engine/engine_calc.sv           97      93       4    95.9%
engine_port            rtl/engine/engine_port.sv          108     108       0   100.0%
engine_slice           rtl/engine/engine_slice.sv         196     193       3    98.5%
host_counters          rtl/host/host_counters.sv           97      91       1    93.8%
host_spi               rtl/host/host_spi.sv                62      61       1    98.4%
l1tt_host              rtl/host/l1tt_host.sv              227     225       2    99.1%
rx_capture             rtl/rx/rx_capture.sv                11      11       0   100.0%
rx_link                rtl/rx/rx_link.sv                  235     220       4    93.6%
rx_train               rtl/rx/rx_train.sv                 263     246       4    93.5%
timeline               rtl/rx/timeline.sv                  31      31       0   100.0%
spy_buffer             rtl/spy/spy_buffer.sv                6       6       0   100.0%
spy_core               rtl/spy/spy_core.sv                331     323       4    97.6%
spy_hram               rtl/spy/spy_hram.sv                250     249       0    99.6%
spy_io                 rtl/spy/spy_io.sv                   19      18       1    94.7%
slot_buffer            rtl/tagger/slot_buffer.sv           14      13       1    92.9%
tagger                 rtl/tagger/tagger.sv                32      31       1    96.9%
l1tt_bcast             rtl/top/l1tt_bcast.sv                8       8       0   100.0%
l1tt_bcast_row         rtl/top/l1tt_bcast_row.sv            5       5       0   100.0%
l1tt_core              rtl/top/l1tt_core.sv               128     102       0    79.7%
l1tt_merger            rtl/top/l1tt_merger.sv             213     186       0    87.3%
l1tt_reset_sync        rtl/top/l1tt_reset_sync.sv          12      12       0   100.0%
l1tt_top               rtl/top/l1tt_top.sv                  4       4       0   100.0%
l1tt_tx                rtl/top/l1tt_tx.sv                   7       7       0   100.0%
l1tt_tx_link           rtl/top/l1tt_tx_link.sv             50      50       0   100.0%
l1tt_tx_phase          rtl/top/l1tt_tx_phase.sv            24      20       2    83.3%
total                                                    2470    2353      28    95.3%
A line counts as covered when every coverage point on it was hit. With the partly covered lines counted too: 96.4%
No coverage point (assignments and instances only): rtl/common/l1tt_pkg.sv, rtl/common/spy_pkg.sv, rtl/top/l1tt_resets.sv, rtl/top/l1tt_clocks.sv
117 uncovered lines written to /var/cache/sicamous-l1tt/runs/rel81/build/coverage/uncovered.txt
coverage_report: 95.3% of 2470 lines covered, minimum 90.0%
coverage: FAIL 1 runs failed, the figure counts their lines all the same
make[1]: *** [Makefile:353: coverage] Error 1
make[1]: Leaving directory '/var/cache/sicamous-l1tt/runs/rel81'
```

The sections below are the run of release 1.0.

## Run

The run is the coverage step of the release run of 67bc01b (`make release`,
recorded in `runs/release_1.0.md`), on the RTL as committed there. All 36 runs
passed. Together they took 3,051 s, from 15 s (tx_reset) to 314 s
(hram_reset).

```
total                                                    2270    2143      37    94.4%
A line counts as covered when every coverage point on it was hit. With the partly covered lines counted too: 96.0%
No coverage point (assignments and instances only): rtl/common/l1tt_pkg.sv, rtl/common/spy_pkg.sv, rtl/top/l1tt_resets.sv, rtl/top/l1tt_clocks.sv
coverage_report: 94.4% of 2270 lines covered, minimum 90.0%
```

The previous record was made at 59fc877, before the spy and HyperRAM
controller (`rtl/spy`) and the input delay training (`rtl/rx/rx_train.sv`)
were added.

| | 59fc877 | 67bc01b (release) |
|---|---|---|
| Test lines | 25 | 36 |
| Lines with a coverage point | 1,302 | 2,270 |
| Covered | 1,197 | 2,143 |
| Partly covered | 30 | 37 |
| Uncovered, partly covered included | 105 | 127 |
| Covered share | 91.9% | 94.4% |
| Share with the partly covered lines | 94.2% | 96.0% |

The four files without a coverage point hold only packages, continuous
assignments and instances, which Verilator's line coverage does not count.
Their logic shows up in the modules it drives.

## By module

| Module | File | Lines | Covered | Partly | Covered share |
|---|---|---|---|---|---|
| cdc_fifo | rtl/common/cdc_fifo.sv | 26 | 26 | 0 | 100.0% |
| cdc_sync | rtl/common/cdc_sync.sv | 7 | 7 | 0 | 100.0% |
| engine_calc | rtl/engine/engine_calc.sv | 97 | 93 | 4 | 95.9% |
| engine_port | rtl/engine/engine_port.sv | 108 | 108 | 0 | 100.0% |
| engine_slice | rtl/engine/engine_slice.sv | 196 | 193 | 3 | 98.5% |
| host_counters | rtl/host/host_counters.sv | 97 | 89 | 2 | 91.8% |
| host_spi | rtl/host/host_spi.sv | 62 | 60 | 1 | 96.8% |
| l1tt_host | rtl/host/l1tt_host.sv | 211 | 205 | 3 | 97.2% |
| rx_capture | rtl/rx/rx_capture.sv | 11 | 11 | 0 | 100.0% |
| rx_link | rtl/rx/rx_link.sv | 233 | 218 | 4 | 93.6% |
| rx_train | rtl/rx/rx_train.sv | 254 | 237 | 4 | 93.3% |
| timeline | rtl/rx/timeline.sv | 30 | 30 | 0 | 100.0% |
| spy_buffer | rtl/spy/spy_buffer.sv | 6 | 6 | 0 | 100.0% |
| spy_core | rtl/spy/spy_core.sv | 311 | 295 | 10 | 94.9% |
| spy_hram | rtl/spy/spy_hram.sv | 228 | 227 | 0 | 99.6% |
| spy_io | rtl/spy/spy_io.sv | 19 | 18 | 1 | 94.7% |
| tagger | rtl/tagger/tagger.sv | 32 | 29 | 3 | 90.6% |
| l1tt_bcast | rtl/top/l1tt_bcast.sv | 6 | 6 | 0 | 100.0% |
| l1tt_bcast_row | rtl/top/l1tt_bcast_row.sv | 5 | 5 | 0 | 100.0% |
| l1tt_core | rtl/top/l1tt_core.sv | 71 | 45 | 0 | 63.4% |
| l1tt_merger | rtl/top/l1tt_merger.sv | 165 | 144 | 0 | 87.3% |
| l1tt_reset_sync | rtl/top/l1tt_reset_sync.sv | 12 | 12 | 0 | 100.0% |
| l1tt_top | rtl/top/l1tt_top.sv | 4 | 4 | 0 | 100.0% |
| l1tt_tx | rtl/top/l1tt_tx.sv | 7 | 7 | 0 | 100.0% |
| l1tt_tx_link | rtl/top/l1tt_tx_link.sv | 48 | 48 | 0 | 100.0% |
| l1tt_tx_phase | rtl/top/l1tt_tx_phase.sv | 24 | 20 | 2 | 83.3% |
| total | | 2,270 | 2,143 | 37 | 94.4% |

## Uncovered lines

The 127 lines fall into the groups below, 50 unreachable by design or in a
simulated run, 10 not counted by Verilator, 65 test gaps and 2 partly covered
because of the stimulus. Line numbers are those of the RTL at 67bc01b. For a
partly covered line the branch that was never taken is named. The annotation
shows only one count per line, so the branch and the copies that missed it were
read from the points of `build/coverage/merged.dat`.

### Unreachable by design or in simulation

| Lines | Where | Reason |
|---|---|---|
| 26 | `l1tt_core.sv` 436 to 451, 453 to 455, 458 to 464 | `increment_widths` is a constant function that sets the INCREMENT_WIDTHS parameter of the counters. It is evaluated at elaboration and never runs in simulation. |
| 11 | `l1tt_merger.sv` 103 to 109, 112 to 115 | `idle_crc` and `idle_crc_terms` fold the idle-frame CRC into the parameters IDLE_CRC_BASE and IDLE_CRC_TERMS at elaboration. |
| 5 | `host_counters.sv` 26 to 30 | `widest_increment` sets the parameter PRE_W at elaboration. |
| 1 | `spy_hram.sv` 440 | The `default` item of the controller's state case. All seven states of the 3-bit `state_t` have their own item, so only the unused code 7 would land here. |
| 4 | `l1tt_tx_phase.sv` 52 (partly), 58 (partly), 59, 60 | Line 52 never takes its `else`, a count of 0 or 3 high samples in CHECK, and lines 58 to 60 (a found phase lost again) never run. The phase square and the transmit clock both come from the modelled PLL, so three samples always hold one or two highs. The CLKDIVF model moves only on the ALIGNWD pulse that the check itself requests and on the loss of the core PLL lock, which resets the check as well. |
| 1 | `engine_slice.sv` 430 (partly, in all 12 engines) | The finder stop on step 31 is never taken. A window starts every 32 cycles, in the cycle of step 31, and the start has priority. The windows pause only under `pipe_rst`, and the slice reset is the same term, so it clears the finder first. |
| 2 | `host_counters.sv` 275 (partly, the saturating branch), `spy_core.sv` 421 (partly, the saturating branch) | Saturation of a 48-bit counter and of the 32-bit record count behind SPY_RECORDS. Neither can be reached in a simulated run. The host unit testbench (`tb/unit/host/tb_host.sv`) tests counter saturation with COUNT_PRESET near the top, and it is not part of this figure. |

### Not counted by Verilator

Verilator never counts a branch whose statement is a `return`, even when the
branch runs. A two-function example under Verilator 5.046, the version of this build, shows the same,
with every branch taken and the `return` branches left at zero.

| Lines | Where | Reason |
|---|---|---|
| 8 | `rx_train.sv` 65 to 72 | The eight items of `start_tap`, each a `return`. The function ran 87 times (29 changes of start tap, three pairs each), and train_no_eye steps link 4 through the whole list of eight start taps. |
| 2 | `engine_calc.sv` 190 (partly), 195 (partly) | The in-range `return` of `sat12` and of `sat10`. The saturating path after them was taken in every engine for `sat12`, and for `sat10` in every engine but 8, where z0 never saturated. |

### Test gaps

| Lines | Where | Reason |
|---|---|---|
| 10 | `l1tt_merger.sv` 86 to 88, 90 to 92, 172, 173, 291, 292 | Counter and identity test frames on the output links. TX_TYPE is written only by tx_reset, with 0, so both mergers send only data and idle frames. The test frames on the input links (test_frames) take another path and are covered. |
| 5 | `l1tt_host.sv` 168 (partly, the tagger branch), 169, 170, `tagger.sv` 48 (partly, the write), 52 (partly, the write) | Tagger table writes, missed in all six taggers. No test writes the tagger space (0x1xxxxx), so the layer-pair and region tables keep the contents loaded from their files. The testbench model accepts only the all-tagger unit 7 (`apply_table_write` in `tb/tb_model.cpp`). |
| 3 | `engine_slice.sv` 155 (partly, the write), 169 (partly, the write), `engine_calc.sv` 78 (partly, the write) | Engine table writes reach only some engines. table_writes writes the windows of engines 1, 3, 5, 7, 9 and 11 and the inverse dr entries of engines 0 to 5, and commit_full writes the cuts of engines 0, 1, 3, 6, 7 and 9. The write counts as missed in every other engine. |
| 4 | `host_counters.sv` 132, 283 (partly, the clear), `l1tt_host.sv` 383, 384 (partly, the clear) | Counter clear (CONTROL bit 11). No test writes it. The host unit testbench does. |
| 1 | `l1tt_host.sv` 405 (partly, the write) | IRQ_MASK is never written, so it keeps its reset value 0x3F. |
| 2 | `host_spi.sv` 85 (partly), 144 | Line 85 holds the 7-bit bit counter at 127 SCK, and the longest transfer is a read of 88 SCK. Line 144 loads the answer to an unknown command (status 0x04). Every transfer of the testbench uses 0x02 or 0x0B. |
| 1 | `rx_link.sv` 313 (partly, ENTRY_MISMATCH) | A locked link never gets a frame with a good CRC and the wrong event number. The header faults of header_error and spy_window_running flip one bit, which fails the CRC. |
| 5 | `rx_link.sv` 420 to 424 | A header with the wrong event number or a bad CRC after framing and before the lock. No test disturbs a link in that window. |
| 4 | `rx_link.sv` 448 (partly, the unlocked branch), 456 to 458 | A missing header (HEADER_TIMEOUT) on a link that is framed but not yet locked. |
| 4 | `rx_link.sv` 451 (partly, `lose_lock`), 452 to 454 | Loss of lock at a missing header that follows a bad one. One flipped header bit costs a single frame, and a stopped clock (clock_stop) takes the link out through its clock check, which also clears the header timer. |
| 1 | `rx_link.sv` 560 (partly, the clamp to 0xFF) | A lead of 512 core cycles (256 BX) or more. The lead is at best 2*(read_offset - arrival_offset) - 30 cycles, which is 224 cycles for the largest READ_OFFSET of 127 BX, so only a link whose frames arrive far ahead of its arrival offset could reach it. The tests use READ_OFFSET 48 BX, or 44 BX in offset_write. |
| 1 | `rx_train.sv` 83 (partly, the clamp to LAST_STEP) | `start_step` clamps only for a framing tap of 126 or 127. Start taps reach 112 and trained centres 120, so only manual taps can leave a link there. The one manual setting in the tests (train_retrain) is 8 taps below the trained ones. |
| 1 | `rx_train.sv` 346 (partly, the `else`) | Manual mode entered outside training with the current taps and without the retrain bit. The manual write of train_retrain sets TRAIN_MANUAL and TRAIN_RETRAIN with new taps. |
| 4 | `rx_train.sv` 402, 403, 436, 437 | A link that loses framing during the sweep or the centre search. The second retrain in train_retrain cuts the sweep short through the retrain request instead. |
| 1 | `rx_train.sv` 479 (partly, the `else`) | A run accepted below five steps after a lap of start taps has lowered the minimum. In train_narrow the eye opens again before a lap lowers the minimum, and the test checks that link 3 never trains on the narrow eye. |
| 2 | `rx_train.sv` 494 (partly, the `else`), 495 | Leaving manual mode while the link is not framed. train_retrain leaves it with the link locked on the manual taps. |
| 5 | `spy_core.sv` 329 (partly), 339 (partly), 340, 341, 423 (partly) | The end of the 8,192-slot ring, where the lap counts step and a run without wrap stops with STOP_RING_FULL. The longest run, in spy_full_occupancy, stops after about 20 records. |
| 2 | `spy_core.sv` 331 (partly, the `else`), 332 | An event refused for want of a free area, with no event accepted three events before (counted as skipped, counter 245). The 16 areas of the capture buffer never fill in the tests, and every spy test expects no skipped record. |
| 1 | `spy_core.sv` 333 (partly, the `else`) | A refused sampled event. The only refusal in the tests is the error three events after a sampled event in spy_window_running, which is a stop cause. |
| 1 | `spy_core.sv` 351 (partly, the `if`) | A pipeline reset while a record is being gathered. No spy run in the tests meets one. |
| 1 | `spy_core.sv` 419 (partly, the `else`) | A change of the returned count while `fresh`, that is after a core reset when the memory side, whose count has no reset, has already written records. reset_pin is the only test with a second core reset, and it runs no capture. |
| 5 | `spy_core.sv` 598 (partly), 599, 600, 669 (partly), 670 | The window-read time-out, which answers BUSY (0x02) after WINDOW_WAIT - 2 = 38 cycles without a fetched word. Every window read of the tests got its data sooner. The BUSY of a read while running (spy_window_running) comes from the request check instead. |
| 1 | `spy_io.sv` 116 (partly, the byte order without `previous`) | HRAM_TUNING bit 8 is never cleared. The tests write 0x17F, 0x128 and 0x150, and the reset value is 0x17F. |

### Partly covered because of the stimulus

| Lines | Where | Reason |
|---|---|---|
| 1 | `tagger.sv` 74 (partly) | The r bin of disk layers is never taken in the taggers of links 0 to 2. Those links carry barrel layers only in every source of the testbench. The generator puts L1 to L6 on links 0 to 3, and the crafted overflow events put L1 to L3 on links 0 to 2 and the disks on links 3 to 5. |
| 1 | `engine_calc.sv` 196 (partly) | The z0 clamp at +511 (0x1FF) is never taken in engines 5, 8 and 11, and the clamp at -512 (0x200) never in engine 8. |

## Not checked

Toggle and expression coverage were not measured. The primitive models, the
HyperRAM model and the testbench are built in but left out of the figure, and
so are the unit testbenches of `tb/unit`. The thirteenth engine was not built
(ENGINES is 12).

Writes into the spy space (0x300000 up) get their status after 16 turnaround
SCK, but the testbench clocks every write for 72 SCK. For those writes it
reads 00 from the cleared shift register, whatever the spy answered, so their
status is checked only on the accesses placed on the register bus
(hram_readback, hram_reset).
