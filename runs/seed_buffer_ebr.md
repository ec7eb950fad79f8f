# Seed buffer in block RAM

Full-size routing stalls with its overuse in the LUT RAM tiles (see "Cause and
next steps after the third round" in `runs/pnr_full.md`). The seed buffers were
the first LUT RAM to go. Each engine kept two 16 x 60 LUT RAMs (even and odd
seed index, 30 DPR16X4) that the merger read asynchronously. They are now
block RAMs with a registered read, 2 DP16KD each in 512 x 36 mode (36 and 24
bits), 4 per engine and 48 in the design.

`seed_data` now comes two cycles after `seed_index`, so the merger takes each
seed one cycle later. Its words are written at `build_cycle` 3 to 13 and the
header at 15, which puts the frame buffer writes in cycles 94 to 105 of the
event. The header with the CRC over all eleven words is in the buffer 22
cycles before the frame start is decided in cycle 127, so the output frames
and their timing are unchanged. The top-level testbench gives the same frame
start as before (2,972,814 ps after the header of link 0).

## Read and write on one address

A DP16KD read of the address that the other port writes in the same cycle
returns undefined data, and yosys adds bypass logic unless the memory carries
`no_rw_check`. The read port addresses the half of the event last handed over
(`served_event`) and the write port the half of the event being filled
(`fill_event`). Event n writes from W+48, and its half was last addressed for
event n-2 in W+47. The hand-over of event n-1 and the fill start of event n
both fall on the edge that ends W+47, so the two halves differ in every cycle
in which a seed is written. The merger itself reads event n-2 much earlier,
with `seed_index` in W+18 to W+28.

The one exception was the first event after a reset. Both registers reset to
0 and that event fills half 0, while the merger holds `seed_index` at 0 after
a pipeline reset. `served_event` now resets to 1. The data of such a read
were zeroed anyway, because `seed_count` is 0 until the first hand-over.

With `L1TT_SIM` an assertion stops the simulation when a write and the read
port meet on one address. We saw it fire on two broken copies of the engine:

| Copy | Engine bench | Top-level `pipeline_reset` with `L1TT_SIM` |
|---|---|---|
| `SEED_OPEN` 40 instead of 47 | stops at address 8 in the overflow case | not run |
| `served_event` reset to 0 | stops at address 0 in the reset case | stops at address 0 in engine 3 |

The engine bench now holds `seed_index` at 0 from a reset to the next
`seeds_ready`, as the merger does, so that it sees the second copy fail.

## Figures

`engine_slice` alone, synthesized by yosys 0.69 with `-nowidelut`, engine 3:

| Cell | Before (537930e) | After |
|---|---|---|
| DP16KD | 7 | 11 |
| TRELLIS_DPR16X4 | 181 | 151 |
| LUT4 | 2,300 | 2,246 |
| CCU2C | 225 | 225 |
| TRELLIS_FF | 3,386 | 3,388 |

The read registers go into the DP16KD, and the two new flops carry the index
parity and the valid flag to the output register. Out of context (engine 0,
`--placer static`, default placer seed, against 106 MHz) nextpnr places 3,807
instead of 4,007 COMB sites and 151 instead of 181 RAMW sites. Both routed runs
pass, at 122.52 MHz after and 119.13 MHz before. Two placer seeds of one
netlist differed by 6.6 MHz in `runs/ooc_engine.md`, so we claim no timing
gain. Neither critical path touches the seed read. Before it ran through the
inner port's arbiter, after through calculator 1.

Whole design, `make synth`:

| Cell | Before (537930e) | After |
|---|---|---|
| DP16KD | 110 | 158 |
| TRELLIS_DPR16X4 | 2,160 | 1,800 |
| LUT4 | 39,788 | 39,836 |
| CCU2C | 4,027 | 4,035 |
| TRELLIS_FF | 53,367 | 53,399 |

The DP16KD count goes from 53% to 76% of the 208 on the device. The whole
design gained 48 LUT4 although the engine alone lost 54, and we have not
traced where. The 32 new flops are the two per engine and the third select
stage of the two mergers.

## Checks

- `make lint` passes.
- The engine bench passes with 44,518 checks against the step reference and
  20,960 against the model, and the four-state run shows no unknown output.
- The top-level testbench passes all 27 tests, and again with `L1TT_SIM`
  defined in its build.
- `tb/unit/top/run.sh` passes in both divider phases and catches its planted
  faults.

## Not checked

The full-size runs with this change are runs 38 and 42 in `runs/pnr_full.md`.
None of them finished routing, and with 194 of the 208 EBRs in use the same
placer seeds gave 7 to 10% more wire than without this change. Since f585dc1
the top-level testbench defines `L1TT_SIM` in CI as well.

## Reverted

This change was taken back out after the fifth round of full-size runs
(`runs/pnr_full.md`), and the seed buffers are LUT RAM again, read by the
merger one cycle after `seed_index` as at 357d9a6. Two reasons:

- The block RAM budget of the later releases. With the seed buffers in block
  RAM an engine takes 14 DP16KD, and the design 194 of the 208. The
  thirteenth engine adds 14 (208) and the plan's spy FIFO 8 more, 216 in all,
  which does not fit the device. With the seed buffers in LUT RAM an engine
  takes 10, and twelve engines, the spy FIFO and a thirteenth engine come to
  164.
- The floorplan. Four engines of 10 DP16KD fill 40 of the 52 sites of the EBR
  row beside their DSP row and leave 12 for the links, taggers and mergers.
  At 14 DP16KD, 24 of the engines' block RAMs had to go to other rows.

The routing evidence did not decide it. The fifth round's first eleven router2
iterations on the floorplanned placements of 357d9a6 (seed 2) and f585dc1
(seed 5) came within 4% of each other.
