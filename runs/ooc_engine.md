# Out-of-context timing of engine_slice

We synthesized `engine_slice` alone (engine 3, default tables from
`rtl/tables`) and placed and routed it out of context on the LFE5U-85F,
speed grade 7, CABGA554, against 106 MHz. That is a third above the 80 MHz
core clock, which the full device is expected to take back. At commit 92d5476
it reaches 120.37 MHz when synthesized with `-nowidelut`, as the project flow
does, and 115.61 MHz without it.

## Commands

From the repository root, with the products under `build/engine/ooc`:

```
mkdir -p build/engine/ooc
yosys -q -l build/engine/ooc/synth.log -p "read_slang rtl/common/l1tt_pkg.sv rtl/engine/engine_port.sv rtl/engine/engine_calc.sv rtl/engine/engine_slice.sv -G ENGINE=3 -G TABLE_DIR=\"rtl/tables\"; synth_ecp5 -nowidelut -top engine_slice -json build/engine/ooc/engine_slice.json; tee -o build/engine/ooc/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 106 --threads 1 --detailed-timing-report --json build/engine/ooc/engine_slice.json --report build/engine/ooc/report.json --log build/engine/ooc/pnr.log
```

Runs 1 to 5 and 7 were synthesized without `-nowidelut`, runs 6 and 7nw with
it. nextpnr exits with an error when the clock misses 106 MHz, so the target
must treat a nonzero exit as a failed run. Runs 1 to 4 were made without
`--detailed-timing-report`, which only adds net timings to the JSON report.

## Result

| Resource | `-nowidelut` (run 7nw) | default (run 7) | Notes |
|---|---|---|---|
| LUT4 | 3,571 | 3,932 | yosys cell count, besides 281 or 304 CCU2C (and 497 PFUMX, 171 L6MUX21 without `-nowidelut`) |
| TRELLIS_COMB (nextpnr) | 6,399 | 6,814 | of 83,640, LUTs, carry halves and LUT RAM together |
| TRELLIS_FF | 3,520 | 3,520 | |
| TRELLIS_DPR16X4 (LUT RAM) | 338 | 338 | queues 132, inner copies 108, seed buffer 60, outer-copy ring 38 |
| DP16KD (EBR) | 5 | 5 | outer store 2, pair window 1, inverse dr 2 |
| MULT18X18D | 8 | 8 | four per calculator, as required |
| Fmax | 120.37 MHz | 115.61 MHz | worst slack 1.13 ns and 0.78 ns at 106 MHz |

The critical path of run 7nw runs in calculator 0 from the rinv register
through the magnitude and the cut compare to the pass flag:

```
Info:      setup  0.00  8.31 Source g_calc[0].u_calc.seed_pass_TRELLIS_FF_Q.DI
Info: 2.68 ns logic, 5.62 ns routing

Info: Max frequency for clock 'clk': 120.37 MHz (PASS at 106.00 MHz)
Info: Slack histogram:
Info:  legend: * represents 29 endpoint(s)
Info:          + represents [1,29) endpoint(s)
Info: [  1125,   1504) |+
Info: [  1504,   1883) |**********+
```

## Attempts

| Run | Commit | LUT4 | FF | DPR16X4 | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|---|
| 1 | 0f6e3a6, outer store forced to EBR | 3,548 | 3,156 | 317 | 56.26 | arbiter rotation as a 32-bit modulo, into queue push and the truncation sum |
| 2 | between 486089e and a28756e | 3,110 | 3,220 | 317 | 48.85 | truncation sum as a chain of twelve adders |
| 3 | a28756e | 3,301 | 3,313 | 317 | 89.01 | finder loop: two 32-bit carry chains to drop the lowest hits, then the ring read |
| 4 | a96b243 | 3,542 | 3,400 | 334 | 104.68 | queue levels, arbiter grant and store index adder |
| 5 | d1fbd3e | 3,606 | 3,390 | 334 | 114.50 | hit mask prefix count to the first pair index |
| 6 | d1fbd3e, `-nowidelut` | 3,555 | 3,390 | 334 | 101.33 | hit mask prefix count to the load decision and back into the mask |
| 7nw | 92d5476, `-nowidelut` | 3,571 | 3,520 | 338 | 120.37 | cut compare in calculator 0 |
| 7 | 92d5476 | 3,932 | 3,520 | 338 | 115.61 | cut compare in calculator 0 |

Run 1 used the unit testbench's own tables, later runs the default tables.
Before run 1 yosys had put the 64 x 42 outer store into LUT RAM, so the
`ram_style = "block"` attribute now forces it into two EBRs.

In run 1 the rotation of the round-robin arbiter was written as
`(rr + offset) % 6` on 32-bit integers, which yosys built as carry chains.
We rewrote it as six fixed priority orders selected by `rr`. Run 2 showed the
next problem: the per-step truncation count summed the six drops and the six
queue levels in a loop, which became one long chain of adders. The drops and
the levels left after step 31 are now registered and summed over two more
cycles, and the port's copy flag comes one cycle after its close.

Run 3 failed in the finder's step loop. Removing the two lowest hits with
`h & (h - 1)` twice put two carry chains in series, and the new mask came
through a 4-to-1 read of the test ring. We replaced both. A saturating prefix
count of the hit mask (five LUT levels) now gives the two lowest hits, the
remaining mask and the load decision, and each load copies the next ring entry
into a head register. This needed a ring of eight entries and a producer that
starts one cycle earlier, in W+32. That is safe because outer copy k is in the
EBR by W+17+k.

Run 4 missed by 1.3%. The store index was incremented by the arbiter's grant
through an adder. A take now follows from any non-empty queue without waiting
for the grant, the index and the queue levels are updated through late
multiplexers, and the final count is read in the cycle of the port's close.

Run 5 met 106 MHz, but the project flow synthesizes with `-nowidelut`, and
with that option the same code reached only 101.33 MHz (run 6). Without the
wide multiplexers the prefix count took more LUT levels, and the load decision
still came from it. The finder now keeps the number of hits left in a
register. The producer counts the hits of every outer copy one stage after
the test, and a valid bit per inner copy makes each test exact, so the count
needs no mask by the number of inner copies. The load then depends on that
register alone, and the two lowest hits pass one register stage as one-hot
masks before they are encoded. The finder steps move one cycle later (W+37
to W+68) and the last seed is written in W+78, still inside `ENGINE_LAT` of
80. A simulation check compares the register with the number of bits in the
hit mask in every step. It was seen to stop the unit testbench when the
register was decremented by one instead of two.

## Queue storage

The six queues of each port are in LUT RAM. With
`(* ram_style = "logic" *)` on the queue memories (synthesis only, at the
code of run 5, without `-nowidelut`) the slice grows from 3,606 to 6,835 LUT4
and from 3,390 to 7,422 FF, and LUT RAM falls from 334 to 202 DPR16X4. The
LUT RAM queues are kept.

## Seeds and what was not checked

Runs 1 to 7 used nextpnr's default seed. With `--seed 2` the netlists of
run 5, run 7 and run 7nw reached 110.00, 115.66 and 121.04 MHz. The flow was
run for engine 3 only, because the other engines differ only in their table
contents.
