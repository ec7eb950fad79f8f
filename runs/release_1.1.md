# Release 1.1

Release 1.1 is commit bc38168, made by `make release` (`flow/release.sh`)
from a fresh clone with an empty build folder (run 88, below). It is the
first release run in which every step passed: the committed seed 3 and seed 1
meet every clock and hold, every crossing is within budget on all four
seeds, the bitstream packs and every simulation check passes.

Two earlier `make release` runs are kept below. The first, at 598e64d, was
made release 1.1 under the rule for a release after three rounds, with the
core clock missed on every seed; bc38168 replaces it. The second, at
677d802, passed every step but place and route.

## Third release run, bc38168

`make release` ran from a fresh clone of bc38168 with an empty build folder,
on the 15-core machine with three threads for each of the four
place-and-route seeds and no other simulation or place-and-route job. It took 76 minutes (13:12 to 14:27
UTC). Every step passed.

| Step | Result | Seconds | What it shows |
|---|---|---|---|
| lint | pass | 9 | Verilator `-Wall` on the whole RTL, with the file list check |
| refmodel | pass | 39 | the reference model builds and its unit-test programs pass |
| model | pass | 27 | both protocol models pass and each rule's variant fails |
| synth | pass | 742 | the whole design, and every reset copy, the pipeline reset's source, the spy's `timeline_arm` copy and the ready decodes still flops of their own after synthesis (`flow/kept_copies.ys`) |
| pins | pass | 39 | pins, I/O standards, banks and PLL settings against the Trellis database |
| floorplan | pass | 65 | hard blocks in their rows, the receive and transmit domains and the transmit reset request's copy by their pins |
| selftest | pass | 193 | every flow check fails on its bad input |
| tb | pass | 1,741 | 68 of 68 top-level results (67 test lines and the frame-start check), the HyperRAM model's bench (1,454 checks in Icarus and in Verilator, its bad runs failing as they must), the engine bench (57,877 checks against the step reference, 106,002 against the model) and the receive and tagger bench (109) |
| coverage | pass | 3,583 | 95.6% of 2,671 lines over the 67 lines of the list, minimum 90% (`runs/coverage.md`) |
| four-state | pass | 47 | no unknown control output after reset, and the check fails on a forced x |
| netlist-smoke | pass | 1,034 | the smoke test on the synthesized netlist (202 frames checked, all at one frame-start offset), with the RAM models checked over 24,098 cycles |
| long | pass | 3,108 | 100,000 events at each occupancy, every frame and counter equal to the model, rates within the model's spread, counts equal to 59fc877 (`runs/long_runs.md`) |
| pnr-all | pass | 2,251 | all four seeds routed; the committed seed 3 and seed 1 meet every clock and hold |
| crossings | pass | 1 | 22 of 22 crossings within budget on each of the four seeds (`make crossings-all`) |
| bit | pass | 5 | the configuration of seed 3 packs with ecppack; it was not loaded on a device |

| Clock | Target MHz | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 5 |
|---|---|---|---|---|---|
| core | 80 | **85.29** | **86.21** | 74.81 | 77.45 |
| tx | 120 | 157.16 | 165.07 | 166.69 | 165.29 |
| rx0 to rx5, lowest | 240 | 365.36 | 387.45 | 364.03 | 393.70 |
| hram | 100 | 115.82 | 122.38 | 115.79 | 123.47 |
| rwds | 100 | 180.18 | 199.76 | 176.43 | 181.88 |
| hold violations | | 0 | 0 | 0 | 0 |
| router2 iterations | | 88 | 117 | 97 | 136 |
| place and route | | 2,048 s | 2,136 s | 2,136 s | 2,226 s |
| failing core endpoints | | 0 | 0 | 28 | 4 |
| core to tx crossing (budget 3.92 ns) | | 1.86 ns | 1.78 ns | 2.42 ns | 2.18 ns |

All seeds placed 55,812 LUT4 (nextpnr's count, 106% of the requirements'
52,600), 57,583 flip-flops, 152 of 208 block RAMs (against 110) and 96
MULT18. Every clock figure, iteration count and failing-endpoint count is
the same as in run 87, the `make pnr-all` of the same commit from another
fresh clone (`runs/pnr_full.md`, fourteenth round): the release repeats the
run that preceded it.

The release criterion is met by seeds 3 and 1. Seeds 2 and 5 miss the core
clock by 0.87 and 0.41 ns, on logic inside one unit each: on seed 2 the
spy's start request (`start_pending` through the spy register decode to
`start_accepted` and on to `sequence_next`, eight LUT levels and a 5.17 ns
net), on seed 5 the seed buffer write enable of engine 11 (`fill` to
`write_odd`, whose net to the LUT RAM's write enables takes 4.80 ns). These
are listed in the README's known issues with the other seed-dependent
figures.

The fixes since 677d802 (`runs/pnr_full.md`, fourteenth round): the pipeline
reset is a register of its terms taken a cycle ahead and plain copies of it,
the host's link registers reset from a core reset copy per link, the spy
takes its own copy of `timeline_arm`, the merger picks the seed word with a
one-hot select, and the HyperRAM controller picks its trailer words with
flags that step with the word index.

## Second release run, 677d802

Every step but place and route passed. Two seeds, 1 and 2, meet every clock
and hold, but the committed seed 3 misses the core clock (63.63 MHz) and the
hram clock (97.25 MHz), so the criterion of the committed seed and one other
is not met.

| Step | Result | Seconds | What it shows |
|---|---|---|---|
| lint | pass | 8 | Verilator `-Wall` on the whole RTL, with the file list check |
| refmodel | pass | 40 | the reference model builds and its unit-test programs pass |
| model | pass | 28 | both protocol models pass and each rule's variant fails |
| synth | pass | 745 | the whole design, and every reset copy and ready decode still a flop of its own after synthesis (`flow/kept_copies.ys`) |
| pins | pass | 49 | pins, I/O standards, banks and PLL settings against the Trellis database |
| floorplan | pass | 82 | hard blocks in their rows, the receive and transmit domains and the transmit reset request's copy by their pins |
| selftest | pass | 238 | every flow check fails on its bad input |
| tb | pass | 2,440 | 68 of 68 top-level results (67 test lines and the frame-start check), the HyperRAM model's bench (1,454 checks), the engine bench (57,877 checks against the step reference) and the receive and tagger bench (109) |
| coverage | pass | 4,383 | 95.5% of 2,618 lines over the 67 lines of the list, minimum 90% (`runs/coverage.md`) |
| four-state | pass | 49 | no unknown control output after reset, and the check fails on a forced x |
| netlist-smoke | pass | 1,797 | the smoke test on the synthesized netlist, with the RAM models checked over 24,098 cycles |
| long | pass | 4,018 | 100,000 events at each occupancy, every frame and counter equal to the model, rates within the model's spread (`runs/long_runs.md`) |
| pnr-all | FAIL | 3,293 | all four seeds routed; seeds 1 and 2 meet every clock and hold, seeds 3 and 5 miss the core clock and seed 3 the hram clock |
| crossings | pass | 1 | 22 of 22 crossings within budget on each of the four seeds (`make crossings-all`) |
| bit | pass | 5 | the configuration of seed 3 packs with ecppack; it was not loaded on a device |

| Clock | Target MHz | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 5 |
|---|---|---|---|---|---|
| core | 80 | 63.63 | **82.52** | **80.56** | 64.06 |
| tx | 120 | 172.47 | 157.11 | 156.15 | 161.60 |
| rx0 to rx5, lowest | 240 | 315.66 | 366.84 | 367.38 | 383.29 |
| hram | 100 | 97.25 | 111.15 | 110.82 | 110.78 |
| rwds | 100 | 183.55 | 171.53 | 158.93 | 184.30 |
| hold violations | | 0 | 0 | 0 | 0 |
| router2 iterations | | 126 | 94 | 142 | 73 |
| place and route | | 3,020 s | 2,826 s | 3,266 s | 2,881 s |
| failing core endpoints | | 7 | 0 | 0 | 49 |
| core to tx crossing (budget 3.92 ns) | | 3.28 ns | 2.59 ns | 2.02 ns | 3.15 ns |

All seeds placed 55,997 LUT4 (nextpnr's count, 106% of the requirements'
52,600), 57,564 flip-flops, 152 of 208 block RAMs (against 110) and 96
MULT18. With the router step of 0.5 every seed routed, in 73 to 142
iterations.

Seeds 3 and 5 fail on single nets of the reset trees. On seed 3 the seven
failing endpoints are the pipeline reset copies of the engines and links:
each copy is a flop of its own, but synthesis formed their common input (the
core reset, the host's pipeline reset pulse and the timeline-set hold) in one
LUT, by the host, and that LUT's output takes 9.35 to 10.64 ns to the copies
across the die (worst slack -3.22 ns). On seed 5 the 49 are the host's link
registers (`link_train_ctrl`, `source_id`), which sit by the links they
drive, reset from the one copy of the core reset given to them (-3.11 ns).
At 11.5 ns seed 3 has 20 failing endpoints and seed 1 11, so apart from these
nets the committed seed is as close as the passing ones. The hram miss on
seed 3 (-0.28 ns) runs from the controller's `word_index` through eight LUT
levels of the word select into `dq_rise`, logic that did not change. The
fixes that follow are a copy of the reset terms per group of copies, so that
no LUT is shared across the die, and one copy of the host's link-register
reset per link.

## First release run, 598e64d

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

### Summary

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

### Place and route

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

### What the rounds changed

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

### The failing test

`spy_last_flag` failed because 598e64d had taken out the spy's hold of its
newest record, after `spy_pipe_reset` seemed to show the spy draining for
ever with it. Debug prints in a scratch copy showed that the controller
returns the last record at 358.86 us, just after the test's last status read
was taken: with the hold the final two records are both written after the
stop, and the test's wait of 60 event periods was too short. f078324 puts the
hold back and waits 90 event periods; with it `spy_last_flag`,
`spy_pipe_reset`, `hram_reset` and the other spy lines pass, and the spy unit
bench passes 2,559 checks. f078324 was not run through `make release`.

### Repeatability

Synthesis, placement and routing repeat exactly on this machine from the
same inputs (`runs/pnr_full.md`, tenth round), so the figures above belong to
598e64d and not to the run.

### Not checked

The bitstream was not loaded on a device. The crossing check ran on the
committed seed in the release run and by hand on the other three. The
thirteen-engine design was not placed.
