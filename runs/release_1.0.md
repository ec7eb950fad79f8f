# Release 1.0

Release 1.0 is commit 67bc01b. `make release` (`flow/release.sh`) ran it
from a fresh clone of the repository with an empty build folder, on the
15-core machine that also ran the CI of c8c73f6 and one other place-and-route
run for part of the time. Each check runs with its own log under
`build/release`, side by side where they do not share files, and a failed
check does not stop the others.

## Summary

| Step | Result | Seconds | What it shows |
|---|---|---|---|
| lint | pass | 6 | Verilator `-Wall` on the whole RTL, with the file list check |
| refmodel | pass | 22 | the reference model builds and its 9 unit-test programs pass |
| model | pass | 13 | both protocol models pass and each rule's variant fails |
| synth | pass | 606 | 42,092 LUT4, 4,244 CCU2C, 1,924 DPR16X4, 56,348 FF, 148 DP16KD, 4 PDPW16KD, 96 MULT18X18D |
| pins | pass | 30 | 62 pins with their I/O standards, banks and the PLL settings, against the Trellis database |
| floorplan | pass | 23 | 96 multipliers and 120 engine block RAMs bound in their rows, 28 other block RAMs by their pins, the divider-phase flops by the transmit pins |
| selftest | pass | 71 | every flow check fails on its bad input, and the summary counts the hold violation of its small design |
| tb | pass | 433 | 38 top-level tests passed, 0 failed, and the HyperRAM model's bench |
| coverage | pass | 1,106 | 94.4% of 2,270 lines (`runs/coverage.md`) |
| four-state | pass | 17 | no unknown control output after reset, and the check fails on a forced x |
| netlist-smoke | pass | 746 | the smoke test on the synthesized netlist: 202 frames, frame start 2,972,814 ps as in the RTL |
| long | pass | 2,885 | 100,000 events at each occupancy, every frame and counter equal to the model, rates within its spread (`runs/long_runs.md`) |
| pnr-all | FAIL | 6,013 | seeds 3, 1, 2 and 5 placed (65,551 COMB sites, 78%) but none routed within the 6,000 s limit |
| crossings | FAIL | 1 | no routed log of the committed seed to read |
| bit | FAIL | 0 | seed 3 did not finish routing, so there is no configuration to pack |

The whole run took 6,620 s, most of it the place-and-route limit.

## Place and route

All four seeds packed and placed the same netlist (42,092 LUT4, 65,551 COMB
sites, 56,348 FF, 152 of 208 EBR, 96 of 156 MULT18), with three threads each
and the floorplan of `flow/floorplan.py`. router2 came down to a few thousand
overused wires after about 25 iterations, rose from there as in runs 54 to
57 and 67, and `timeout` stopped each run at 6,000 s (status 124).

| Seed | Placer wirelength | Least overuse | Last router2 iteration |
|---|---|---|---|
| 3 | 590,738 | 4,586 after 23 | 24,473 after 43 |
| 1 | 583,163 | 4,724 after 23 | 24,190 after 44 |
| 2 | 575,271 | 4,221 after 27 | 23,034 after 46 |
| 5 | 585,121 | 4,253 after 24 | 24,985 after 46 |

`scripts/pnr_summary.py` failed every seed, but at the first file a stopped
nextpnr does not write (`report_3.json`), not with a line that says how far
routing got. fc7f322 makes it look at the log first, and on the logs of this
run it now prints:

```
pnr_summary: FAIL seed 3: build/flow/pnr_3.log: not routed, stopped after router2 iteration 43 with 24473 wires overused (status 124, 6000 s)
pnr_summary: FAIL seed 2: build/flow/pnr_2.log: not routed, stopped after router2 iteration 46 with 23034 wires overused (status 124, 6000 s)
seeds that meet every clock and hold: none
```

The placement dump of seed 3 gives the wirelength by unit in
`runs/pnr_full.md` and the picture and unit positions in
`doc/floorplan.rst`. Why the whole design does not route, and what would
make it, is in `runs/pnr_full.md` (seventh round and the runs with ten and
eleven engines).

## Targets

| Release criterion | Result |
|---|---|
| every clock and hold met on the committed seed and one of three others | not met, no seed routed |
| every crossing synchronized and within budget in the routed delays | not checked on the whole design; met on the ten-engine runs 69 and 71 |
| every port with its pin and I/O standard | met, 62 pins |
| every external interface with a timing budget | input links in `doc/clocks.rst`, HyperRAM write and read and SPI in `doc/interface.rst` at 67bc01b, the output links and the reference clock added after the release (304577f), each with its assumed figures marked. Routed figures exist only for the ten-engine runs |
| 90% line coverage | met, 94.4% |
| smoke test on the synthesized netlist | met |
| four-state run without unknown control outputs | met |
| long runs with the model's rates | met |
| the bitstream packs | not met for the whole design; the ten-engine run 71 packs |

The targets are those of the requirements and are not eased. Routing the
whole design has been attempted in seven rounds with different causes fixed,
from the floorplan of the hard blocks to a tenth less logic, and the release
goes on with the miss listed as the README's first known issue.

## Not run

The whole design's timing, hold, crossings and bitstream. `make model` needs
the `rumur` package, which was installed on this machine and is not part of
CI. The thirteen-engine design was not placed. Nothing was run on a device.
