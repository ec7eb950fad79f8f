# Release checks

These are the checks that `make release` runs besides place and route, the
crossing check and the bitstream. The coverage run has its own record in
`runs/coverage.md` and the long runs in `runs/long_runs.md`. The figures
below are those of the release run of 67bc01b (`runs/release_1.0.md`), where
all of them passed. The sections after the table describe each check as it
was first set up and run at 59fc877 and 36cb1ba.

| Check | Target | Release run of 67bc01b | First run |
|---|---|---|---|
| Line coverage | `make coverage` | 94.4% of 2,270 lines, minimum 90% | 91.9% of 1,302 lines at 59fc877 |
| Four-state run (Icarus) | `make four-state` | no x or z on a control output, fails on a forced x | the same at 36cb1ba |
| Smoke test on the netlist (Verilator) | `make netlist-smoke` | pass, 202 frames, frame start 2,972,814 ps as in the RTL | the same at 59fc877 |
| Long runs | `make long` | 3 of 3 pass, the same counts as at 59fc877 | 3 of 3 at 59fc877 |
| Hold count of the summary | `make selftest` | counts the one violation of a small design | the same |
| Clock skew at the core to tx toggles | `make pnr`, `make crossings` | not measured, no seed routed | 0.25 ns on a re-route of seed 3 of run 52 |

The netlist smoke test stopped at the Verilator build after the merger frame
buffers became PDPW16KD with output registers, because the model of
`sim/ecp5` lacked parameters that yosys writes on the netlist (INITVAL,
INIT_DATA, the clock multiplexers and the reset release). The model takes
them now and stops on any value it does not model (b089c5f). The coverage,
long-run and netlist benches had also lost the HyperRAM model that `tb_top`
instantiates from their file lists (8dd166a).

## Four-state run

`make four-state` builds `l1tt_top` from `flow/rtl_files.f` with the
primitive models of `sim/ecp5` in Icarus (`-g2012`) under a small bench,
`tb/release/tb_four_state.sv`. The bench has no model and no input traffic.
It holds the reset pin low for 1 us, waits for the core PLL lock on
`status_led[7]`, lets the design settle for 4 us and then checks the control
outputs for 12 us, at the start of the window and at every change of any of
them. One SPI read of the ID register falls in the window, so `spi_miso` is
driven for part of it.

| Output | Allowed values in the window |
|---|---|
| `tx_clk`, `tx_data`, `status_led`, `hram_ck`, `hram_ck_n`, `hram_cs_n`, `hram_reset_n`, `irq_n` (with its pull-up) | 0 or 1 |
| `hram_dq`, `hram_rwds` | 0, 1 or z (an unknown enable shows as x) |
| `spi_miso` | 0 or 1 from 40 ns after `spi_cs_n` falls until it rises, z allowed otherwise |

The 40 ns is the interface's figure for MISO to follow the core. A first
version of the bench allowed z only while `spi_cs_n` was high and failed at
the falling edge, because `spi_miso` is enabled through the synchronizer a
few core cycles later. That is the specified behaviour, so the bench now
checks `spi_miso` 40 ns after the edge.

Run at 59fc877, 20 s of Icarus each:

```
core PLL locked at 1670833 ps, reset pin released at 1000000 ps
ID read over SPI: 4c315454
6123 samples over 12000 ns from 5670833 ps, 5760 tx_clk[0] edges
PASS four_state
```

With `+fault=1`, which forces `tx_data[2]` of the design to x, the check
fails as it must (`tests/cases/flow/four_state_x.expect`):

```
ERROR 5670833 ps: tx_data[2] is x
FAIL four_state: tx_data[2] is x at 5670833 ps (6123 errors)
```

`+fault=2` forces `spi_miso` to x and fails in the same way. The bench does
not look at outputs before the lock, nor with traffic on the input links.

## Smoke test on the synthesized netlist

`make netlist-smoke` writes the synthesized design (`build/flow/l1tt.json`,
the netlist of `make synth`) as Verilog with yosys, with its module renamed,
and runs the `smoke` test of the top-level testbench on it in Verilator, with
the model through DPI-C as in the RTL runs. The testbench reaches into the
design through 18 names such as `dut.u_core.tl_phase`. After flattening
these are nets with dotted names, so `scripts/netlist_harness.py` scans the
testbench for them and writes a wrapper named `l1tt_top` that holds the
netlist and rebuilds that hierarchy from small probe modules. The forces that
some other tests place on the SPI request lines reach only the probes, so
only `smoke` is meant to run on the netlist.

| Cells | Simulation model |
|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 | yosys, `ecp5/common_sim.vh` and `ecp5/ccu2c_sim.vh` of its install |
| tristate buffers (`$_TBUF_`) | yosys, `simcells.v` of its install |
| DP16KD, MULT18X18D | `tb/release/DP16KD.sv`, `tb/release/MULT18X18D.sv` |
| EHXPLLL, CLKDIVF, ECLKSYNCB, IDDRX1F, ODDRX2F, DELAYF, DELAYG | `sim/ecp5` |

The first run used the whole `ecp5/cells_sim.v` and failed:

```
ERROR 79720833 ps: links not all locked in time
FAIL smoke: links not all locked in time (3 errors) (netlist)
```

The DP16KD of yosys's library has ports and parameters but no contents and
no outputs, and its library has no MULT18X18D model at all, so every block
RAM read nothing and the alignment rings never found a header. We wrote
models of the two cells for the modes that synthesis uses here (both ports of
one width up to 18 bits, 36 bits written on port A and read on port B,
multipliers without registers). Any other mode stops the simulation. They are
checked by `tb/release/ram_check/run.sh`, which synthesizes a small module
with one block RAM of each shape, initial contents and a signed 18 by 18
multiply, and compares the netlist with the RTL in Icarus every cycle over
24,098 cycles (all initial words, then random writes and reads). The check
was seen to fail when the two halves of a 36-bit word were swapped in the
model (24,089 cycles differ) and when 4-bit words were packed without the
ninth bit of each byte (5,472 cycles differ).

With the models, at 59fc877 (synthesis of the same sources as run 52):

```
latency: frame start 2972814 ps (118.91 BX) after the header at the pins of link 0, frame end 134.91 BX
frames: out0 101 data 136 idle 0 test, out1 101 data 136 idle 0 test, 0 mismatches
latency: 202 frames checked, offset 2972814 to 2972814 ps, frame start toggles checked 476
PASS smoke
```

The frame start is the same as in the RTL runs. The Verilator build took
2,045 s on one job besides other runs (838 s with three jobs before the
models changed) and the run 126 s. The netlist has no timing, so this shows
the logic that synthesis made, not its speed.

## Hold violation counted by the summary

`scripts/pnr_summary.py` had only been run on designs without a hold
violation, so its count had never been seen to work. `make selftest` now
places and routes a small design, `tests/cases/flow/hold/hold_violation.v`,
in about 2 s and expects the summary to fail on it. A launch flop is clocked
by a copy of the clock pin delayed through eight fabric LUTs, and its output
goes straight to a capture flop on the clock pin. nextpnr relates the two
clocks through the LUTs and reports:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge clock_chain[8]' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.66 -1.66 Net  (102,50) -> (102,49)
Info:   clk-skew -1.62 -3.29 Net  (102,50) -> (102,49)
```

and the summary fails with `FAIL 1 hold violations`. nextpnr shows at most
ten violating paths, so the summary now takes the count from the
`N Hold/min time violations` line and falls back on the paths shown only
when that line is missing.

Note that the orientation matters. With the delayed clock on the capture
flop instead, which is the arrangement that really risks hold, nextpnr 0.11.1
reported no hold violation and added the 1.66 ns and 1.35 ns to the setup
path. Its clock-to-clock term for clocks related through logic therefore
appears to have the opposite sign to the physical skew. The full design has
no clock derived through logic (its clocks come from PLLs, CLKDIVF and pins,
where nextpnr stops the trace), so its hold figures do not use that term.

## Clock skew at the core to tx toggles

Two crossings depend on the core and tx clock trees arriving together: the
divider-phase toggle (falling core edge to tx, 2.08 ns from each sample) and
the frame-start toggle (core to tx, 4.17 ns between the edges). nextpnr does
not time them, because the two clocks leave the PLL on different outputs.
`scripts/clock_skew.py` now runs inside nextpnr after routing
(`--post-route`, added to `make pnr` and so to every seed of
`make pnr-all`). It takes every tx flop whose data comes from a core flop,
directly or through at most six LUTs, and adds up the routed delay of each
clock from the flop's clock pin back through DCCA, CLKDIVF, the edge-clock
buffer and ECLKSYNCB to the PLL. `scripts/check_crossings.py --skew` then
uses the worst difference in either direction in place of the assumed figure.

The script was developed on `tests/cases/flow/skew/skew_pair.v`, the PLL,
ECLKSYNCB and CLKDIVF of `l1tt_clocks` with one toggle from each core edge
and a 32-bit counter on each clock, so that nextpnr puts both clocks on the
global network. With one flop per clock it did not, and the core clock ran
through fabric routing for 7.36 ns. That case now runs in `make selftest`
(about 3 s), together with a run that asks for a crossing that is not there
and must fail (`tests/cases/flow/skew_none.expect`).

On the full design we routed the saved seed-3 placement again
(`--no-pack --no-place`, router2 with the settings of `make pnr`, one
thread, 1,377 s). The first attempt stopped the tx tree at the edge-clock
buffer that nextpnr inserts, whose input is not named like the others, and
reported no skew at all. The script now follows such a buffer through its one
connected input. The result:

```
clock_skew: core -> tx: 38 flop pairs, launch minus capture clock delay -0.250 to -0.250 ns
clock_skew: negedge core -> tx: 1 flop pairs, launch minus capture clock delay -0.250 to -0.250 ns
```

| Tree | Routed delay | Path |
|---|---|---|
| core | 0.150 ns | PLL CLKOS, DCCA, flop |
| tx | 0.400 ns | PLL CLKOP, ECLKSYNCB, edge-clock buffer, CLKDIVF, DCCA, flop |

| Crossing | Budget before | Budget with the measured skew | Routed delay, re-route of seed 3 |
|---|---|---|---|
| core to tx (frame start) | 3.17 ns (1.0 ns assumed) | 3.92 ns | 2.20 ns |
| negedge core to tx (divider phase) | 2.08 ns (no skew) | 1.83 ns | 1.63 ns |

The core to tx pairs include the frame-start, idle, bank and header samples of
both links and the tx reset request, and all 38 have the same skew, because
every flop of a clock sees the same global network delay in nextpnr. The
check still fails at this run on the core to hram crossing, which has no
path until the HyperRAM controller is built.

Note that this is nextpnr's figure and not the silicon's. Its ECP5 model
gives the global network a small fixed delay and has no timing arcs through
ECLKSYNCB, CLKDIVF or DCCA, so the cell delays of the tx tree are missing,
and the PLL outputs are taken as aligned. A skew that nextpnr cannot model in
this way is not caught by the check. Where no skew file is given, or a
crossing has no measured pair, the assumed figure stays and the check says so
in its output. The re-route gave 2.20 ns on the frame-start path against
2.58 ns in the original run 52 of the same placement, so routing with one
thread does not repeat the routing of three.

## Thirteen engines: the release checks of 0137b7f without place and route

These are the checks of `flow/release.sh` but place and route, the
crossings and the bitstream, run side by side from a fresh clone of 0137b7f
(thirteen engines by default, the engine 12 tests merged) on a machine
shared with full-size runs, with `TB_RELEASE=1`, six simulation jobs and a
script outside the repository that calls the same make targets. Place and
route were run apart (runs 91 to 94, `runs/pnr_full.md`). Since 0137b7f the
seed buffer's write register was taken back out (524126c), the selftest's
expected line changed and the long-run bench reads every engine's
counters, so these figures are of 0137b7f's RTL.

| Check | Status | Figures |
|---|---|---|
| lint (13 and 12 engines) | pass | 15 s |
| reference model | pass | 9 of 9 programs |
| protocol models | pass | every rule's variant fails as it must |
| synthesis | pass | 1,008 s |
| pins, floorplan | pass | floorplan 4/5/4, 104 multipliers and 130 engine block RAMs bound |
| selftest | fail | the floorplan-off case expected the twelve-engine build's 96 unbound multipliers and got 104; the expected line is 104 since |
| top-level list with the release lines | pass | 75 of 75 (73 lines and the two frame-start checks), HyperRAM model 1,454 checks in each simulator, engine bench on engine 3 and engine 12 57,877 and 106,002 checks each, receive bench 109 |
| coverage | pass | 95.7% of 2,699 lines, 115 uncovered (`runs/coverage.md`) |
| four-state | pass | no unknown control output, fails on the forced x |
| netlist smoke | pass | 202 frames, frame start 2,997,814 ps as in the RTL, block RAM and multiplier models over 24,098 cycles |
| long runs | pass | 3 of 3 within the model's spread, but the bench summed the seed counters of engines 0 to 11 only (`runs/long_runs.md`) |

## Release run 98: the mended RTL of 0943380, thirteen engines

`make release` ran from a fresh clone of 0943380 with an empty build folder,
from 17:36 to 19:38 UTC, beside the twelve-engine place and route of run 99
and other simulation jobs. 0943380 holds the RTL mends of
`runs/reset_fixes.md` but not yet their three top-level tests, which were
merged after it and run apart (README, CI row); the commits since change no
synthesized code. The model step first failed because the new machine had
no `rumur`; it was installed with apt and `make model` was run again in the
same clone, into the same log and status file, before the summary.

| Step | Result | Seconds | Figures |
|---|---|---|---|
| lint | pass | 14 | thirteen and twelve engines |
| refmodel | pass | 35 | 9 programs |
| model | pass | 29 | after installing `rumur` (first attempt: `FAIL: rumur is not installed`) |
| synth | pass | 1,059 | 59,578 LUT4 by nextpnr's count, 63,789 COMB (76%), 61,538 FF, 162 EBR, 104 MULT18 |
| pins | pass | 87 | |
| floorplan | pass | 161 | 4/5/4, 104 multipliers and 130 engine block RAMs bound |
| selftest | pass | 385 | every flow check fails on its bad input |
| tb | pass | 2,251 | 75 of 75 (73 lines and the two frame-start checks), HyperRAM model 1,454 checks in each simulator, engine bench on engines 3 and 12 (57,849 and 106,002 checks each), receive bench 109 |
| coverage | pass | 4,419 | 95.7% of 2,726 lines, 116 uncovered, minimum 90% |
| four-state | pass | 36 | no unknown control output, fails on the forced x |
| netlist-smoke | pass | 1,504 | 202 frames, frame start 2,997,814 ps as in the RTL |
| long | pass | 3,621 | 3 runs of 100,000 events, every frame and counter equal to the model, rates within its spread |
| pnr-all | FAIL | 6,037 | no seed routed within 6,000 s (`runs/pnr_full.md`, sixteenth round) |
| crossings | pass, wrongly | 0 | no seed routed, so nothing was checked; the target now fails in that case |
| bit | FAIL | 0 | seed 3 did not finish routing |

The engine bench's count against the step reference went from 57,877 to
57,849 checks since its buses are cleared from a reset's second cycle, as the
broadcast now clears them, the only change to the bench; which checks went
was not traced.

## Release run 102: the RTL of bdfa484, thirteen engines

`make release` ran from a fresh clone of bdfa484 with an empty build folder,
from 00:23 to 02:23 UTC, beside the twelve-engine place and route of run 103
and, for its last hour, a CI run of the same commit. bdfa484 holds the mends
of `runs/frame_start_fixes.md` and their tests `timeline_cut` and
`powerup_tables`; the later commits change only documents and run records.

| Step | Result | Seconds | Figures |
|---|---|---|---|
| lint | pass | 20 | thirteen and twelve engines |
| refmodel | pass | 46 | 9 programs |
| model | pass | 30 | |
| synth | pass | 1,004 | 59,647 LUT4 by nextpnr's count, 63,884 COMB (76%), 61,555 FF, 162 EBR, 104 MULT18 |
| pins | pass | 95 | |
| floorplan | pass | 134 | 4/5/4, 104 multipliers and 130 engine block RAMs bound |
| selftest | pass | 332 | every flow check fails on its bad input |
| tb | pass | 2,657 | 82 of 82 results (the lines of `tests.txt` and `tests_release.txt` and the frame-start checks), HyperRAM model 1,454 checks in each simulator with its six bad runs failing as they must, engine bench on engines 3 and 12 (57,849 and 106,002 checks each), receive bench 109 |
| coverage | pass | 5,739 | 95.9% of 2,764 lines, 112 uncovered, minimum 90% |
| four-state | pass | 62 | no unknown control output, fails on the forced x |
| netlist-smoke | pass | 1,732 | 202 frames, frame start 2,997,814 ps as in the RTL |
| long | pass | 4,116 | 3 runs, every frame and counter equal to the model, rates within its spread |
| pnr-all | FAIL | 6,043 | no seed routed within 6,000 s (`runs/pnr_full.md`, seventeenth round) |
| crossings | FAIL | 0 | no seed routed, nothing to check |
| bit | FAIL | 0 | seed 3 did not finish routing |

The steps took longer than in run 98 because three place-and-route jobs and
a CI run shared the 15 cores with them.

## Release run 108: the RTL of 3026806, thirteen engines

`make release` ran from a fresh clone of 3026806 with an empty build folder,
from 06:54 to 08:52 UTC, beside the twelve-engine place and route of run 109
and, for its first hour, a CI run of the same commit. 3026806 holds the nine
reset copies in each engine slice and the training movers' compare
(`runs/pnr_full.md`, eighteenth round); its `rtl/`, `flow/` and `tb/` are
those of 2eb16e3, and the later commits change only documents and run
records. Release run 105 of 2eb16e3 passed lint, models, synthesis, pins,
floorplan, selftest, netlist smoke and `tb` (82 of 82 results) and was
stopped, as was run 107 of 6fad936, when the RTL changed under them.

| Step | Result | Seconds | Figures |
|---|---|---|---|
| lint | pass | 21 | thirteen and twelve engines |
| refmodel | pass | 45 | 9 programs |
| model | pass | 27 | |
| synth | pass | 962 | 59,747 LUT4 by nextpnr's count, 63,978 COMB (76%), 61,659 FF, 162 EBR, 104 MULT18 |
| pins | pass | 73 | |
| floorplan | pass | 118 | 4/5/4, 104 multipliers and 130 engine block RAMs bound |
| selftest | pass | 447 | every flow check fails on its bad input |
| tb | pass | 3,084 | 82 of 82 results (the lines of `tests.txt` and `tests_release.txt` and the frame-start checks), HyperRAM model 1,454 checks in each simulator with its bad runs failing as they must, engine bench on engines 3 and 12 (57,849 and 106,002 checks each), receive bench 109 |
| coverage | pass | 6,019 | 96.0% of 2,766 lines, 112 uncovered, minimum 90% |
| four-state | pass | 45 | no unknown control output, fails on the forced x |
| netlist-smoke | pass | 2,382 | 202 frames, frame start 2,997,814 ps as in the RTL |
| long | pass | 4,213 | 3 runs, every frame and counter equal to the model, rates within its spread |
| pnr-all | FAIL | 6,028 | no seed left the static placer's strict legaliser within 6,000 s |
| crossings | FAIL | 0 | no seed routed, nothing to check |
| bit | FAIL | 0 | seed 3 did not finish routing |

All four seeds ran the placer's spreading iterations to 570 or so (overlap
10% of COMB sites) and entered `Strict legalising 86580 cells` about 19
minutes after they started; none wrote another line before the limit.
Release run 102 (bdfa484, one reset flop a slice) left that step on every
seed and stopped later, in router2.
