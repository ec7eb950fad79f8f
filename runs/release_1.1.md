# Release 1.1

Release 1.1 is commit 598e64d. `make release` (`flow/release.sh`) ran it from
a fresh clone of the repository with an empty build folder, on the 15-core
machine, with three threads for each of the four place-and-route seeds and a
CI run and other simulations sharing the machine for part of the time. Each
check has its own log and status under `build/release`.

The core clock is still not met, after the three rounds that the release was
to wait for (runs 79, 80 and this run, `runs/pnr_full.md`, eleventh and
twelfth rounds and below), so the release goes on with it listed. Every
other clock and hold is met on all four seeds. One top-level test failed in
the release run, `spy_last_flag`, and its fix came in f078324, after the
release commit (below). The crossing check passes on the committed seed and
fails on the three others.

## Summary

| Step | Result | Seconds | What it shows |
|---|---|---|---|
| lint | pass | 9 | Verilator `-Wall` on the whole RTL, with the file list check |
| refmodel | pass | 42 | the reference model builds and its unit-test programs pass |
| model | pass | 29 | both protocol models pass and each rule's variant fails (`rumur` installed from Debian for the run) |
| synth | pass | 827 | the whole design, in the form that `make pnr` then places |
| pins | pass | 48 | pins, I/O standards, banks and PLL settings against the Trellis database |
| floorplan | pass | 66 | multipliers and block RAMs in their rows, the other block RAMs and the receive and transmit domains by their pins |
| selftest | pass | 217 | every flow check fails on its bad input |
| tb | FAIL | 1,862 | 63 of 64 top-level test lines passed, `spy_last_flag` failed; the HyperRAM model's bench and the engine and receive unit benches passed |
| coverage | FAIL | 3,623 | 95.3% of 2,470 lines (minimum 90%), but the step fails because `spy_last_flag` failed (`runs/coverage.md`) |
| four-state | pass | 50 | no unknown control output after reset, and the check fails on a forced x |
| netlist-smoke | pass | 1,079 | the smoke test on the synthesized netlist, built without the corner-case tests |
| long | not finished | | the `-O2` build of the long-run testbench was still compiling after an hour on the shared machine when this record was written; no long run has a result on 598e64d |
| pnr-all | FAIL | 2,783 | all four seeds routed; the core clock fails on every seed, every other clock and hold is met |
| crossings | pass | 0 | the 22 crossings of the committed seed within budget |
| bit | pass | 6 | the configuration of seed 3 packs with ecppack; it was not loaded on a device |

## Place and route

| Clock | Target MHz | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 5 |
|---|---|---|---|---|---|
| core | 80 | 70.41 | 75.37 | 64.95 | 71.47 |
| tx | 120 | 158.50 | 162.21 | 158.83 | 162.36 |
| rx0 to rx5, lowest | 240 | 313.19 | 393.24 | 302.11 | 345.30 |
| hram | 100 | 111.00 | 106.92 | 100.07 | 114.12 |
| rwds | 100 | 168.18 | 137.25 | 184.16 | 137.89 |
| hold violations | | 0 | 0 | 0 | 0 |
| router2 iterations | | 131 | 151 | 406 | 256 |
| place and route | | 2,195 s | 2,311 s | 2,759 s | 2,263 s |
| failing core endpoints | | 26 | 10 | | |
| crossings within budget | | 22 of 22 | 21 of 22 | 21 of 22 | 21 of 22 |

All seeds placed 54,623 LUT4 (nextpnr's count, 104% of the requirements'
52,600), 56,948 flip-flops, 152 of 208 block RAMs (against 110) and 96
MULT18. Seed 2 meets hram by 0.07 MHz.

On the committed seed 21 of the 26 failing core endpoints start at the spy's
copy of the event's context (`here_ctx`) and run through the context select
into the accept and header logic, the rest at the spy's registered request
and the engines' window block RAM. On seed 1 the ten start at merger 0's
`build_event`, the links' `locked` into the timeline's load, the core reset
and the engine window block RAM, each at most a few endpoints.

The crossing from the core to the transmit clock has a budget of 3.92 ns
(the 4.17 ns half period less the measured clock skew). On seed 3 it takes
3.82 ns; on seeds 1, 2 and 5 the host's `tx_reset_req` takes 4.27, 4.62 and
4.56 ns from the host (97,39 on seed 1) to the first flop of the transmit
reset synchronizer, which the floorplan now binds by the transmit pins
(122,75). That path goes into a synchronizer, but the check bounds every path
between the two clocks, and it fails.

## What the rounds changed

| Run | Commit | Change | Core MHz, seeds 3 / 1 / 2 / 5 | Other clocks |
|---|---|---|---|---|
| 78 | 1269975 | before this release | stalled / 63.24 / 64.34 / 61.41 | rx missed on seed 1 |
| 79 | 15a2169 | timeline copies per region and unit, table write and broadcast trees, registered training inputs, spy error wish and register request | 61.76 / 71.92 / 71.04 / 61.13 | tx missed on every seed |
| 80 | f4daa45 | merger pipelining, receive and transmit domains bound by their pins, training control and idle flags registered | not routed / 73.25 / 67.06 / not routed | all met on seeds 1 and 2 |
| 81 (this run) | 598e64d | the spy's context from a copy of its own | 70.41 / 75.37 / 64.95 / 71.47 | all met on every seed |

Run 80 was the place-and-route step of a first `make release` of f4daa45,
which also failed its netlist smoke test (the harness stopped on the
corner-case tests' hierarchical names), its selftest (a flow case still
expected the transmit domain's old flop count) and two top-level tests
written against the old alignment (`merger_counter_order` and, before,
`header_loss`). 598e64d fixes all four. Seeds 3 and 5 of run 80 diverged in
routing and were stopped by hand.

## The failing test

`spy_last_flag` failed because 598e64d had taken out the spy's hold of its
newest record, after `spy_pipe_reset` seemed to show the spy draining for
ever with it. Debug prints in a scratch copy showed that the controller
returns the last record at 358.86 us, just after the test's last status read
was taken: with the hold the final two records are both written after the
stop, and the test's wait of 60 event periods was too short. f078324 puts the
hold back and waits 90 event periods; with it `spy_last_flag`,
`spy_pipe_reset`, `hram_reset` and the other spy lines pass, and the spy unit
bench passes 2,559 checks. f078324 was not run through `make release`.

## Repeatability

Synthesis, placement and routing repeat exactly on this machine from the
same inputs (`runs/pnr_full.md`, tenth round), so the figures above belong to
598e64d and not to the run.

## Not checked

The bitstream was not loaded on a device. The crossing check ran on the
committed seed in the release run and by hand on the other three. The
thirteen-engine design was not placed.
