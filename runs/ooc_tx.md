# Transmit side out of context

The transmit clock missed 120 MHz at full size (108.65 and 108.38 MHz in runs
52 and 53, `runs/pnr_full.md`). Its path started at the frame buffer, whose
block RAMs had no output register, so 5.05 ns of clock-to-out and three or
four LUT levels stood between the RAM and the column register of the link.
The divider-phase toggle also took 1.63 ns on one seed and 3.96 ns on the
other against its 2.08 ns budget, because its flops were placed freely.

## Fix

The frame buffer is now two PDPW16KD per merger with REGMODE OUTREG. The
timing database of the speed-7 part gives 0.81 ns from CLKB to DOB with the
output register against 5.03 ns without it. The register costs one tx cycle
on the read, so the link addresses word 0 in the cycle that sees the
frame-start toggle and then runs the address one column ahead. Nothing moves
at the pins: the top-level tests give the same frame start (2,972,814 ps) as
before. We first tried a fabric register after the RAM. It routed at
138.29 MHz out of context, limited by the RAM's own 5.05 ns into that
register, so the block RAM register was kept.

The toggle (`u_tx.phase_square`, falling core edge), the flop in front of it
(`u_tx.phase_even`, the phase bit one core cycle late) and the sampler
(`u_tx.u_phase.phase_sample`) are bound by `flow/floorplan.py` to three
neighbouring logic tiles by the transmit data pins. None of them has a LUT in
front of it, so each packs alone and binding it does not clash with a
cluster, which is what stopped the annealer when flops were pinned in runs 14
to 16.

## How it was run

`make ooc UNIT=tx` synthesizes the harness `rtl/top/ooc/tx_ooc.sv` (the clock
block on the reference pin, both mergers, `l1tt_tx` and the ten transmit pads
on their board sites) and places and routes it with

```
L1TT_FLOORPLAN_SCOPE=transmit nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json tx_ooc.json --out-of-context --placer static --seed N \
  --sdc constraints/ooc/tx.sdc --pre-place flow/floorplan.py
```

The reference is constrained to 53.3 MHz, from which nextpnr derives 160 MHz
for tx and 106.7 MHz for the core, a third over 120 and 80 MHz. The transmit
scope of the floorplan binds the four frame buffer block RAMs by the pins and
the three divider-phase flops. The runs below used one thread (`--threads 1`)
with yosys 0.69 and nextpnr-ecp5 0.11. "Before" is the RTL of 59fc877 in the
same harness, with the frame buffers bound and the toggle left to the placer
(`L1TT_TOGGLE_OFF=1`), since its toggle had a LUT in front of it.

## Results

| Run | Seed | tx (target 160 MHz) | core (target 106.7 MHz) | negedge core to tx | core to tx | Hold violations |
|---|---|---|---|---|---|---|
| before | 1 | 119.32 | 86.08 | 1.06 ns | 1.51 ns | 8 |
| before | 2 | 119.26 | 88.21 | 0.90 ns | 1.28 ns | 7 |
| after, toggle bound | 1 | 201.69 | 86.95 | 1.06 ns | 1.30 ns | 4 |
| after, toggle bound | 2 | 190.69 | 85.03 | 1.06 ns | 1.44 ns | 3 |
| after, toggle bound | 3 | 197.12 | 84.98 | 1.06 ns | 1.09 ns | 0 |
| after, toggle free | 1 | 188.75 | 85.29 | 1.06 ns | 1.31 ns | 1 |
| after, toggle free | 2 | 178.54 | 97.33 | 1.03 ns | 1.60 ns | 0 |
| after, `make ooc UNIT=tx` (2 threads) | default | 174.70 | 87.97 | 1.06 ns | 1.52 ns | 5 |

`make ooc UNIT=tx` stops with an error, because nextpnr fails the run on the
core clock, so its summary lines are not printed. The figures are from
`build/flow/ooc_tx_pnr.log`.

Before, seed 2:

```
Info:   clk-to-q  4.85  5.13 Source g_merger[1].u_merger.frames.0.0.DOA10
Info:      setup  0.00  8.39 Source u_tx.g_link[1].u_link.column_q_TRELLIS_FF_Q_9.DI
Info: 5.48 ns logic, 2.91 ns routing
```

After, seed 1, where the limit is now the reset of `other_b` from `idle_a`
through four LUTs, and the crossing of the divider phase:

```
Info:   clk-to-q  0.46  0.74 Source u_tx.g_link[1].u_link.idle_a_TRELLIS_FF_Q.Q
Info:      setup  0.36  4.96 Source u_tx.g_link[1].u_link.other_b_TRELLIS_FF_Q_2.LSR
Info: 1.65 ns logic, 3.31 ns routing
Info:   clk-to-q  0.46  0.46 Source u_tx.phase_square_TRELLIS_FF_Q.Q
Info:    routing  0.60  1.06 Net u_tx.phase_square (124,75) -> (124,76)
Info:      setup  0.00  1.06 Source u_tx.u_phase.phase_sample_TRELLIS_FF_Q.M
```

The transmit clock now passes 160 MHz on all three seeds, with 20 to 26% to
spare, and the toggle crossing is 1.06 ns against 2.08 ns on every seed with
the flops bound. In this small design the placer also put the free toggle
next to its sampler, so the out-of-context runs show that the binding works
with the static placer and costs nothing, not that it is needed. The need is
the 3.96 ns of run 53 at full size.

## Not met or not checked

- The core clock of the harness misses 106.7 MHz on every run, before and
  after (85 to 97 MHz). The paths are in the merger: the CRC over the header
  and frame words (`crc` or `word_q` back into `crc`) and the round-robin
  pick from the seed counts (`remaining`), 10 to 12 LUT levels with about
  9 ns of routing. Every run meets 80 MHz, but not the third of margin that
  the other units are timed with.
- Every run but two shows hold violations on the core clock (up to 1.79 ns
  of clock skew between neighbouring tiles) and one on tx. They were there
  before the change as well. They have not been looked into, and no full-size
  run has been made since the change, so it is not known whether they are a
  property of the out-of-context clock routing only.
- nextpnr does not relate the core and tx clocks, so the crossings above are
  the largest routed delays, not timed paths, and the clock skew between the
  two trees is not in them.
- The full design was synthesized and the floorplan checked on it, but not
  placed and routed. On the packed design (142 DP16KD and 4 PDPW16KD, 39,776
  LUT4, 52,499 FF after synthesis) `make floorplan` printed:

```
floorplan toggle: u_tx.phase_square at (124, 75), u_tx.phase_even at (123, 75), u_tx.u_phase.phase_sample at (124, 76)
floorplan check: 12 engines, each with its multipliers in one DSP row within 40 columns, every engine, link, tagger and merger block RAM bound and legal, divider-phase flops by the transmit pins
```

  `make selftest` sees the check fail with the divider-phase flops left to
  the placer (`divider-phase flop u_tx.phase_square is not bound`, and the
  same for the other two). With the flops bound 60 columns to the left the
  check failed with `divider-phase toggle at (66, 75) is 61 tiles from the
  nearest transmit data pin`.

## Round-robin pick from flags

Since c87c53a the merger picks from a not-empty flag per engine and a mask
of the engines at or after the pointer, both kept as flops, instead of
comparing each count with zero and rotating the counts by the pointer.
`make ooc UNIT=tx` before (31bd049) and after (8f5e5f8, where the seeds
were run one at a time to leave room for a full-size run):

| Seed | Commit | tx (160 MHz) | core (106.7 MHz) | Core path | Hold violations |
|---|---|---|---|---|---|
| 1 | 31bd049 | 192.20 | 87.84 | `remaining` through the pick into `taken`, 11 LUTs | 1 (tx) |
| 2 | 31bd049 | 194.48 | 88.75 | `word_q` through the CRC into `crc`, 11 LUTs | 1 (tx) |
| 1 | 8f5e5f8 | 196.43 | 93.89 | `crc` into `crc`, 9 LUTs | 5 (core), 1 (tx) |
| 2 | 8f5e5f8 | 202.10 | 92.22 | `crc` into `crc`, 10 LUTs | 3 (core) |

Seed 1 before:

```
Info:   clk-to-q  0.46  1.41 Source g_merger[0].u_merger.remaining_TRELLIS_FF_Q_21.Q
Info:    routing  0.59  7.77 Net g_merger[0].u_merger.pick[1] (108,69) -> (108,69)
Info:      setup  0.00  11.38 Source g_merger[0].u_merger.taken_TRELLIS_FF_Q_20.M
Info: 2.75 ns logic, 8.64 ns routing
```

Seed 1 after:

```
Info:   clk-to-q  0.46  1.27 Source g_merger[0].u_merger.crc_TRELLIS_FF_Q_13.Q
Info:      setup  0.00  10.65 Source g_merger[0].u_merger.crc_TRELLIS_FF_Q_11.DI
Info: 2.33 ns logic, 8.32 ns routing
```

The pick no longer limits the core clock. The merger's frame CRC, which folds
a 48-bit header or a 64-bit word in one cycle, still misses the third of
margin and is the next path of this harness. The core hold violations are
between neighbouring tiles, as in the earlier runs of this harness, and the
routed ten-engine run 73 (`runs/pnr_full.md`) has none. The registered
ready record of 8525387 lies outside this harness, whose record inputs are
its own ports.

## Engine counts copied into the merger

Run 74 missed the core clock (46.36 MHz) on a path from an engine's
`seed_count` across the die into the merger's sum, clamp and header, all in
the ready cycle (89). The merger now copies `seeds_ready`, `seed_count` and
`trunc` into its own flops with no logic in front, together with the record
and the output type, and forms the count, flags, kind and header from the
copies in cycle 90. The header is folded into the CRC in cycle 91, which is
free because the first word is folded in cycle 93. The first pick reads the
copies directly, so the seed indices, the frame buffer writes (93 to 104),
the spy's capture and the frame start keep their cycles. Only the merger's
counter increments move, from cycle 90 to 91.

`make ooc UNIT=tx`, seeds 1 and 2, before (66dc13f, run again here with the
same figures as 8f5e5f8) and after (5531ded):

| Seed | Commit | tx (160 MHz) | core (106.7 MHz) | Core path | Hold violations |
|---|---|---|---|---|---|
| 1 | 66dc13f | 196.43 | 93.89 | `crc` into `crc` | 5 (core), 1 (tx) |
| 2 | 66dc13f | 202.10 | 92.22 | `crc` into `crc` | 3 (core) |
| 1 | 5531ded | 191.86 | 94.85 | `ready_copy` through the first pick into `taken`, 11 cells | 10 (core) |
| 2 | 5531ded | 207.60 | 82.73 | `word_q` through the CRC into `crc`, 11 cells | 10 (core) |

The harness grew from 2,330 to 2,372 LUT4 and from 863 to 1,005 flip-flops
for the two mergers. Seed 2 after:

```
Info:   clk-to-q  0.46  2.36 Source g_merger[0].u_merger.word_q_TRELLIS_FF_Q_29.Q
Info:      setup  0.00  12.09 Source g_merger[0].u_merger.crc_TRELLIS_FF_Q_15.DI
Info: 2.33 ns logic, 9.76 ns routing
```

No path from the engine ports to a merger flop has a LUT now, but the
harness drives those ports from its own pins, so the gain at full size is
not shown here and no full-size run has been made. The CRC path of seed 2 has
the same logic as before with 1.4 ns more routing. The first pick of seed 1
now includes the AND of the six ready copies and the not-zero test of each
count. Both meet 80 MHz, not the third of margin. The extra hold violations
are between flops in neighbouring tiles, as before (for example the
`build_event` flops, which yosys shares between the two mergers, into
`bank_event`).

The change was checked with a lockstep bench outside the repository: the
merger of 66dc13f beside the new one, each with an engine model that answers
`seed_index` as the slice does, driven by 400,000 cycles of random counts,
flags, `seeds_ready`, record, output type, board id, timeline jumps, core
resets and pipeline resets (the pipeline reset follows the core reset by a
cycle, as in the core). Every output was compared in every cycle, the counter
increments of the new merger one cycle after the old. Groups of 6, 4 and 7
engines on two seeds each gave 2,548,856 to 2,549,141 compares, 68,301 to
83,776 picks and no difference. The bench found one real difference before
it passed: a word left in `word_q` by a build cut short by a timeline jump
was folded into the CRC in build cycle 0, where the old header fold had kept
it out. With the CRC no longer held through build cycle 0 it gives 29
differences (seed 1), with the data flag left out of the first pick 177,479
and 162,798, and with the core reset left out of the counter start
(`count_go`) 2 and 1. With
the pipeline reset left out of `count_go` it passes, since the copied live
flag already carries it.

## CRC a cycle behind the words, first pick from flops

At 19acbbd, run again here, the core clock of the harness reached 95.88 and
98.66 MHz on seeds 1 and 2, both on the frame CRC: `word_q` through ten LUTs
into `crc` on seed 1 and `crc` into `crc` on seed 2. yosys maps the bit loop
of `crc16_word64` as a chain of nine or ten LUTs rather than a tree. The first
pick, which read the copies of cycle 90 directly, came next.

Three changes, each measured on both seeds before the next:

1. The merger loads its pick flags and counts from the copies in cycle 90, so
   the first pick comes in cycle 91 from flops only. Each word is folded from
   zero into a register of its own (`word_crc`), since the CRC is linear, and
   the running CRC takes only its own 64-bit shift and that term. The
   header's CRC is loaded into it in build cycle 4. The words are now written
   in cycles 94 to 104 and the header in 106, against 93 to 104 before.
2. Every CRC bit is written as the XOR of a masked vector, which yosys maps as
   a balanced tree.
3. The count over the buffer (`excess`) is summed beside the total, and its
   sign clamps the count and the truncated increment, so the compare and the
   subtraction after the total are gone. The increments still reach the
   counters in cycle 91.

| State | Seed 1 core | Seed 2 core | Core path |
|---|---|---|---|
| 19acbbd | 95.88 | 98.66 | CRC, 10 LUTs |
| step 1 | 104.17 | 99.90 | seed 1 `word_q` into `word_crc`, 9 LUTs, seed 2 the count sum into `inc_truncated` |
| step 2 | 93.53 | 101.38 | count sum, compare and subtraction into `inc_truncated`, two carry chains |
| 287e925 | 127.94 | 128.93 | `count_copy` through the excess sum into `header` (seed 1) and `inc_truncated` (seed 2) |

The figures are MHz against 106.7 MHz, from `make ooc UNIT=tx`. The transmit
clock went from 192.83 and 185.53 to 224.72 and 198.61 MHz against 160 MHz.
The harness grew from 2,369 to 2,433 LUT4 and from 1,006 to 1,069 flip-flops.
Steps 1 and 2 were not committed. Seed 2 at 287e925:

```
Info:   clk-skew  0.72  0.72 Net clk (103,74) -> (104,74)
Info:   clk-to-q  0.46  1.18 Source g_merger[0].u_merger.count_copy_TRELLIS_FF_Q_21.Q
Info:      setup  0.36  7.76 Source g_merger[0].u_merger.inc_truncated_TRELLIS_FF_Q_7.LSR
Info: 3.07 ns logic, 4.69 ns routing
```

The pins do not move: the top-level `latency` test gives the frame start at
2,972,814 ps as before. The spy takes the frame words from the merger's write
port, so it sees them a cycle later and the header two cycles later, still
inside the window that excludes the third event after a capture.

## Hold violations of the harness

The hold violations are clock skew of this harness. At 19acbbd seed 1 had 23,
all on the core clock. The worst ten were direct flop-to-flop paths from
`build_event`, which yosys shares between the two mergers, into
`g_merger[1].u_merger.bank_event`, with 0.38 ns clock-to-out and 0.45 to
1.16 ns of routing against 1.29 to 2.23 ns of skew between tiles two to five
columns apart:

```
Info:   clk-skew -1.75 -1.75 Net clk (114,76) -> (116,77)
Info:   clk-to-q  0.38 -1.37 Source g_merger[1].u_merger.build_event_TRELLIS_FF_Q_1.Q
Info:       hold -0.27 -0.97 Source g_merger[1].u_merger.bank_event_TRELLIS_FF_Q_4.M
```

At 287e925 seed 1 has one and seed 2 has 21, all on the core clock, between
`count_copy` and `remaining`, `taken` and `seed_index` and similar pairs,
with 0.77 to 1.34 ns of skew. One run of step 3 had one on tx_sclk.

nextpnr's help describes `--out-of-context` as disabling global promotion and
routing, and the log shows the global router trying only the two edge clocks.
The core clock from the PLL output is routed by the general router. A
post-route script that read `ctx.getNetinfoRouteDelay` for every user of `clk`
(seed 1, 19acbbd) found 2,061 fabric wires on the net (MUXCLK, CLK0 to CLK3, V02N,
V00B, H02W and others) and clock arrival from 0.82 to 3.88 ns over its 807
sinks. The `bank_event` flops at (116,77) see the clock at 3.88 ns and the
`build_event` flop at (114,76) at 2.03 ns, which is the reported skew. At full
size `core_clk` is driven from a DCCA (`$gbuf$core_clk`). The SDF of run 78
seed 2 gives all 59,477 of its clock arcs zero delay, and the summaries of
seeds 1, 2 and 5 of that run report no hold violation.

To confirm it, the harness was run with the core clock on a port of its own,
as the other out-of-context harnesses take it, and the PLL kept for the
transmit clocks (`create_clock -period 9.375` on the port, a copy outside the
repository). Seeds 1 and 2 at step 3 then gave no core hold violation and
134.46 and 137.48 MHz on the core clock. tx_sclk, still routed on fabric from
the CLKDIVF, had two violations of 0.01 ns on seed 2.

The skew also enters the setup figures of this harness, by 0.29 to 1.47 ns on
the reported core paths, either way.

## Not met or not checked

- `make ooc UNIT=tx` still exits with status 1 at 287e925, because nextpnr
  counts the hold violations as errors, although both clocks meet their
  targets on both seeds. The harness was not changed.
- No full-size run was made. In run 78 seed 2 the merger's failing core
  endpoints were `crc` into `crc` (three, down to -1.30 ns), which this change
  rebuilds, and `start_idle` from the timeline position (-0.24 and -0.67 ns),
  where `tl_event` crosses the die into the subtraction and bank compare of
  the frame start. That path is not changed and does not show here, since the
  harness drives `tl_event` from a port.
- The lockstep bench of 5531ded was not run again. A new one, also outside
  the repository, ran the merger of 19acbbd beside that of 287e925 (six
  engines, Icarus, 400,000 cycles on each of two seeds) with random counts,
  flags, `seeds_ready`, record and output type, 241 and 251 timeline jumps,
  pipeline resets and core resets. It compared the counter increments and
  the frame-start outputs in every cycle and, at every frame start that was
  not idle, the twelve words of the bank as the two write ports had left
  them (12,163 and 12,166 frames). It found no difference. With the CRC load
  moved one build cycle early it gave 605 differences in 20,000 cycles, and
  with the excess sum one short 351. The transmit-path bench of
  `tb/unit/top/run.sh` failed with 3 errors on the first of these.

## Core clock on a port, seven engines on merger 1 (781932b)

Out of context nextpnr promotes no clock, and the PLL's core clock was routed
on fabric, which gave the hold violations above. A DCCA of the harness's own
on that clock did not help: nextpnr's global router took it onto global 1,
but router1 then stopped on an assertion (`it->second.pip != PipId()` in
router1.cc) and router2 found no route for the arc from `G_CLKO_RDCC7` to the
first slice. The harness now takes the core clock on a port of its own,
constrained a third over 80 MHz (`create_clock -period 9.375 [get_ports
core_clk]`), as the other harnesses do, and the PLL makes only the transmit
clocks. The core-to-transmit crossings are then between unrelated clocks and
are judged in the full design only. Merger 1 takes seven engines, as in the
default build.

```
make ooc UNIT=tx BUILD=build/ooc13 OOC_REPORT_OPTIONS='--detailed-timing-report --sdf build/ooc13/ooc_tx_$*.sdf'
```

| Seed | core (target 106.67 MHz) | tx_sclk (target 160 MHz) | Status |
|---|---|---|---|
| 1 | 129.13 MHz | 212.36 MHz | 0, no hold violation |
| 2 | 127.96 MHz | 210.75 MHz | 0, no hold violation |

Both seeds meet both clocks and `make ooc UNIT=tx` exits with status 0, so
the merger with seven engines keeps a fifth over the core clock out of
context. The harness drives the merger's inputs from ports, so the engines'
distance from the mergers is judged only at full size.
