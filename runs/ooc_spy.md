# Spy out of context

We synthesized and placed the spy alone: `spy_core` with its capture buffer,
`spy_hram` with the pins and the strobe capture, in the harness
`rtl/spy/ooc/spy_ooc.sv`, which puts the HyperRAM pins on their bank 0 sites so
that the DELAYF and ODDRX1F can be placed. The core clock is constrained to
106 MHz and the hram, hram90 and RWDS clocks to 133 MHz, a third over 80 and
100 MHz (`constraints/ooc/spy.sdc`). The script is `rtl/spy/ooc/ooc.sh`:

```
yosys -p "read_slang ... -f flow/rtl_files.f rtl/spy/ooc/spy_ooc.sv --top spy_ooc" -p "synth_ecp5 -nowidelut ..."
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1 --threads 1 --sdc constraints/ooc/spy.sdc
```

## First run and fix

The first run, at 08b0100, met the core clock but not hram:

```
Info: Max frequency for clock 'hram_clk': 112.76 MHz (FAIL at 133.33 MHz)
```

The path ran from the burst beat counter through the compare that marks a data
beat, the gearbox fill and the chunk queue pop into the gearbox register. We
registered the data-beat flag and the choice between gearbox and trailer words
one cycle ahead. The second run then failed at 128.90 MHz on the capture buffer
read, 5.05 ns of block RAM clock to output followed by the six-way block
select. The buffer now has a register on its output, and the chunk pipeline
takes one more cycle (the queue of four chunks still covers it, since a chunk
lasts at least two words).

| Run | Commit | core (106 MHz) | hram (133 MHz) | rwds (133 MHz) |
|---|---|---|---|---|
| 1 | 08b0100 | 125.61 MHz | 112.76 MHz, fail | 178.70 MHz |
| 2 | 8933ca2 | - | 128.90 MHz, fail | - |
| 3 | 7e41bbe | 132.19 MHz | 140.96 MHz | 187.06 MHz |

## Size at 7e41bbe

| Figure | yosys | nextpnr | Estimate |
|---|---|---|---|
| LUT4 | 2,105 (and 139 CCU2C) | 2,407 | 1,740 in the specification, 2,500 in the requirements |
| flip-flops | 1,669 | 1,669 | - |
| EBR | 6 | 6 | 6 in the specification, 8 in the requirements |
| IOLOGIC | - | 11 SIOLOGIC (8 DELAYF, CS#, CK, CK#) | - |

The unit is within the requirements' 2,500 LUTs and 8 block RAMs, and 38%
over the specification's own count. The DQ ODDRX1F share the DQ pins' IOLOGIC
with the DELAYF and are not listed separately by nextpnr.

Crossings in the routed log of run 3, all within the budgets of
`constraints/crossings.tsv`:

```
Info: Max delay posedge core_clk -> posedge hram_clk  : 1.31 ns
Info: Max delay posedge hram_clk -> posedge core_clk  : 4.06 ns
Info: Max delay posedge hram_clk -> posedge rwds_in   : 2.56 ns
Info: Max delay posedge hram_clk -> negedge rwds_in   : 1.79 ns
Info: Max delay negedge hram_clk -> posedge hram_clk90: 2.19 ns
Info: Max delay posedge rwds_in  -> posedge hram_clk  : 1.06 ns
```

## Not checked

Only seed 1 was run. Out of context the RWDS strobe comes from its pin buffer
on fabric wires, not from PCLKT0_0 through the primary clock tree as in the
full design, so the rwds figure is not the full design's. The full design with
the spy was not synthesized or placed.

## HyperRAM PLL site

The `BEL` attribute is now on the PLL instance in `l1tt_clocks.sv`. We
synthesized the small clocking test design `tests/cases/hram_clocking` (its
`direct` variant, no `setattr`) and placed and routed it with the test LPF,
seed 1, with `tests/cases/hram_clocking/delays.py` after routing:

```
cell EHXPLLL u_clocks.u_core_pll X124/Y94/EHXPLL_LR
cell EHXPLLL u_clocks.u_hram_pll X1/Y4/EHXPLL_UL
```

## Record CRC one beat behind

The routed ten-engine run 71 (`runs/pnr_full.md`) missed the hram clock at
73.08 MHz on the write path, where the word index picked `word_out` and the
CRC was folded over it in the same cycle. Out of context the spy had met
133 MHz with it, because the unit sat in a few tiles. Since 8f5e5f8 the CRC
is folded one beat behind from a copy of the word sent, and word 318 (zero)
goes in with word 317, so the CRC is a complete register when word 319
leaves. `rtl/spy/ooc/ooc.sh`, before (31bd049) and after (8f5e5f8):

| Seed | Commit | core (106 MHz) | hram (133 MHz) | rwds (133 MHz) | Result |
|---|---|---|---|---|---|
| 1 | 31bd049 | 132.19 | 140.96 | 187.06 | pass |
| 2 | 31bd049 | 132.24 | 144.80 | 195.54 | pass |
| 1 | 8f5e5f8 | 120.26 | 144.38 | 179.15 | four hold violations on rwds_in, failed |
| 2 | 8f5e5f8 | 134.63 | 148.04 | 200.40 | pass |

The worst hram paths of the four runs are the main sequence and the
gearbox, not the CRC (`command` clock enable from the committed-count
synchronizer, 6 LUTs, for seed 1 before, and `word_index` into `dq_fall`
through `word_out`, 7 LUTs, for seed 1 after). The hold violations of seed 1
after are on the strobe FIFO, from `write_bin` into the LUT RAM write
address with 0.74 ns of skew on `rwds_in`:

```
Info:   clk-skew -0.74 -0.74 Net rwds_in (58,3) -> (57,3)
Info:       hold -0.31 -0.15 Source u_hram.u_io.words.0.1$DPRAM_COMB3.WAD0
```

Out of context `rwds_in` runs on fabric wires from its pin, and the routed
ten-engine run 73, where it takes the primary clock tree, shows no hold
violation. It is not fixed here. In run 73 the hram clock reached 83.47 MHz,
still short of 100 MHz, on the main sequence path described in
`runs/pnr_full.md`.

## Registered idle decision

In run 73 the hram path ran from the committed-count synchronizer through the
record-pending compare and the idle state's choice into the clock enable of
`beat`, nine LUT levels. Since e86b702 the idle state decides from two flops
formed a cycle after their sources: `record_pending`, and `fetch_settled` for
the tap and request compares of a fetch. Because a flag one cycle behind
`returned` would start a second read of the record just written, the returned
count now moves in the second gap cycle. Its Gray copy for the core is a flop
that moves in the last gap cycle, when the count itself moved before, so the
core sees the same timing and the crossing no longer starts from a LUT.

`make ooc UNIT=spy` (the same harness and settings as `rtl/spy/ooc/ooc.sh`),
before (3851278, whose spy is that of 8f5e5f8) and after (e86b702):

| Seed | Commit | core (106 MHz) | hram (133 MHz) | rwds (133 MHz) | Result |
|---|---|---|---|---|---|
| 1 | 3851278 | 120.26 | 144.38 | 179.15 | four hold violations on rwds_in, failed |
| 2 | 3851278 | 134.63 | 148.04 | 200.40 | pass |
| 1 | e86b702 | 139.90 | 146.22 | 178.95 | pass |
| 2 | e86b702 | 138.10 | 137.25 | 200.00 | pass |

The unit went from 2,360 to 2,350 LUT4 and from 1,686 to 1,693 flip-flops.
Out of context the worst hram paths were not the idle decision before and are
not now: seed 1 runs from `timer` into the `command` clock enable (7 LUTs,
1.92 ns logic, 4.92 ns routing), seed 2 from `word_sent` through the CRC fold
(7 LUTs, 1.92 ns logic, 5.37 ns routing). The spread between the seeds is
placement, so the table shows no gain out of context. In the synthesized
netlist of each commit we counted LUT4 levels (carry cells not counted) from
the synchronizer flops: before, up to 6 into any flop and 5 into the `beat`
clock enable, after, 4 into `record_pending` and nothing else. The deepest
remaining cones of the main sequence start at `timer` (8 levels into the state
flops, through the 14-bit compares of the wake, place, gap and answer steps).

The spy unit bench passed 1,534 of 1,534 checks with the two new assertions,
which compare every record read and every fetch started in the idle state with
the live counts and taps. With the returned count moved back to the last gap
cycle, the first fired four times and 487 checks failed, and with the request
compare left out of `fetch_settled` the second fired once, on the tuning write
that the bench now makes while the controller is idle. A trace of the pins in
the unit bench, outside the repository, compared both commits: all 488 bursts
carry the same CS#, CK, DQ and RWDS sequence, and measured from the
synchronizer output that starts each one, 485 start one hram cycle later and
3 at the same cycle.

One outcome changes at an hram reset. A reset in the last gap cycle of a
record burst now credits that record, which the memory holds whole, where
before it was counted as lost (counter 248). The specification's rule, that a
burst which ended just before the reset is credited, covers both.

The five spy tests of the top-level list (`spy_records`, `hram_readback`,
`spy_full_occupancy`, `hram_reset`, `spy_window_running`) passed with the
assertions compiled in, and with the frame start at 2,972,814 ps as before.
The HyperRAM model bench, which does not contain the controller, passed 1,391
checks in Icarus and in Verilator and failed as it must with its contention
check switched off. The whole top-level list was not run.

The change has not been placed at full size, so whether the hram clock now
meets 100 MHz in the ten-engine design is not known.

## Registered write selects and free-area test

At full size (release run, seeds 3 and 5) the core clock failed in the spy by
up to 1.7 ns. The paths started at `here_ctx`, went through the context select
(`committing`, the gathering test, `area_free`, the header fields) and ended
in the capture-buffer write registers and in the clock enables of the context
registers, with a 7.5 ns net on the way. Two more groups were the merger frame
tap, a 4.6 ns net from `u_merger_0` followed by `frame_hit` and two nets of
about 2.9 ns into `write_data`, and the registered host request, whose
20-bit address decode fed `start_accepted` and from there `place_lap`,
`place_slot` and `records_written`.

We now decode every select of the buffer writes a cycle ahead. The slot
writes, the link word and the header commit come from flops formed from
`phase_next` and the next context state, which is the register input of
`ctx_active` itself. The gathering area and link codes follow the context
every cycle, and the other header fields are taken in phase 0. The
free-area test of the decision is a flop formed from the next allocated and
returned counts, so `accept` is the registered decision cycle, the run state
and that flop. The abandon count of a timeline set is a flop as well. The
frame tap is registered where it enters the spy and decoded in a second
register, so the frame words reach the buffer in cycles 96 to 108 instead of
94 to 106. The host's request register in `l1tt_core` now carries the
register index and a mapped flag in place of the address, and the request
still reaches the spy in the same cycle. Each registered value has an
`L1TT_SIM` assertion against the expression it replaces.

The harness had left `next_start` and `next_status` undriven since they were
added to the spy, and it now has them as ports. `make ooc UNIT=spy` with
`OOC_REPORT_OPTIONS=--detailed-timing-report`, before (7db9e2e) and after (924e4ff):

| Seed | Commit | core (106 MHz) | hram (133 MHz) | rwds (133 MHz) | Result |
|---|---|---|---|---|---|
| 1 | 7db9e2e | 111.15 | 132.08 | 193.42 | hram failed |
| 2 | 7db9e2e | 104.47 | 125.80 | 201.21 | core and hram failed |
| 1 | 924e4ff | 136.39 | 137.78 | 198.33 | pass |
| 2 | 924e4ff | 121.83 | 135.17 | 181.55 | pass |

Before, the worst core path of both seeds ran from `here_ctx` or
`ctx_active` through `committing` and the abandon count into `place_lap`.
After, it ends in the `area_free` flop, from `error_match` or `commit_delay`
through `accept` and the next allocated count (7.33 and 8.21 ns), a single
endpoint. The hram controller was not changed, so its spread between the
runs is placement. The unit went from 2,167 to 2,194 LUT4 (162 to 172 CCU2C)
and from 1,726 to 2,096 flip-flops in yosys, and from 2,515 to 2,562 LUT4 in
nextpnr, which was already over the requirements' 2,500 before the change.

The spy unit bench passed 2,559 of 2,559 checks. We broke each registered
decode in turn in a copy of the tree and ran the bench, and each assertion
fired (slot write, link word, header commit, free area, accept, area and link
codes, header, abandon count, frame write and frame row). The bench does not
fail on an RTL assertion, so the free-area, header-commit and abandon-count
breaks passed its checks while their assertions fired.

With the assertions compiled in, 20 lines of the top-level list passed: both
`smoke` lines, `latency`, the fourteen `spy` lines, `hram_readback`,
`hram_reset` and `host_port` (which reads the unmapped spy addresses
0x300002 and 0x300024). No spy assertion message is in any of their logs,
and the frame start is 2,997,814 ps as before. The rest of the list was not
run, and the full design was not placed with the change.

The frame write is gated by the next context state because a timeline set
clears the contexts while the tap is in flight. With it taken from the
present state instead, in a copy of the tree, both `spy_timeline_set` lines
still passed and the frame-write assertion did not fire, so no top-level test
sets the timeline while an active context takes frame words. That case is
untested.
