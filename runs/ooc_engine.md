# Out-of-context timing of engine_slice

We synthesized `engine_slice` alone (engine 3, default tables from
`rtl/tables`) and placed and routed it out of context on the LFE5U-85F,
speed grade 7, CABGA554, against 106 MHz. That is a third above the 80 MHz
core clock, which the full device is expected to take back. The fifth run, at
commit d1fbd3e, meets it with 114.50 MHz.

## Commands

From the repository root, with the products under `build/engine/ooc`:

```
mkdir -p build/engine/ooc
yosys -q -l build/engine/ooc/synth.log -p "read_slang rtl/common/l1tt_pkg.sv rtl/engine/engine_port.sv rtl/engine/engine_calc.sv rtl/engine/engine_slice.sv -G ENGINE=3 -G TABLE_DIR=\"rtl/tables\"; synth_ecp5 -top engine_slice -json build/engine/ooc/engine_slice.json; tee -o build/engine/ooc/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 106 --threads 1 --detailed-timing-report --json build/engine/ooc/engine_slice.json --report build/engine/ooc/report.json --log build/engine/ooc/pnr.log
```

nextpnr exits with an error when the clock misses 106 MHz, so the target must
treat a nonzero exit as a failed run. Runs 1 to 4 were made without
`--detailed-timing-report`, which only adds net timings to the JSON report.

## Result

| Resource | Used | Notes |
|---|---|---|
| LUT4 | 3,606 | yosys cell count, besides 290 CCU2C, 314 PFUMX and 25 L6MUX21 |
| TRELLIS_COMB (nextpnr) | 6,422 of 83,640 | LUTs, carry halves and LUT RAM together |
| TRELLIS_FF | 3,390 | |
| TRELLIS_DPR16X4 (LUT RAM) | 334 | queues 132, inner copies 108, seed buffer 60, outer-copy ring 34 |
| DP16KD (EBR) | 5 | outer store 2, pair window 1, inverse dr 2 |
| MULT18X18D | 8 | four per calculator, as required |
| Fmax | 114.50 MHz | worst slack 0.70 ns at 106 MHz |

The critical path after routing runs from the finder's hit mask through the
saturating prefix count to the index of the first pair (2.31 ns logic,
6.43 ns routing):

```
Info:      setup  0.36  8.73 Source pair_inner[0]_TRELLIS_FF_Q_5.LSR
Info: 2.31 ns logic, 6.43 ns routing

Info: Max frequency for clock 'clk': 114.50 MHz (PASS at 106.00 MHz)

Info: Slack histogram:
Info:  legend: * represents 33 endpoint(s)
Info:          + represents [1,33) endpoint(s)
Info: [   699,   1099) |*+
Info: [  1099,   1499) |*****+
Info: [  1499,   1899) |***************+
```

## Attempts

| Run | Commit | LUT4 | FF | DPR16X4 | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|---|
| 1 | 0f6e3a6, outer store forced to EBR | 3,548 | 3,156 | 317 | 56.26 | arbiter rotation as a 32-bit modulo, into queue push and the truncation sum |
| 2 | between 486089e and a28756e | 3,110 | 3,220 | 317 | 48.85 | truncation sum as a chain of twelve adders |
| 3 | a28756e | 3,301 | 3,313 | 317 | 89.01 | finder loop: two 32-bit carry chains to drop the lowest hits, then the ring read |
| 4 | a96b243 | 3,542 | 3,400 | 334 | 104.68 | queue levels, arbiter grant and store index adder |
| 5 | d1fbd3e | 3,606 | 3,390 | 334 | 114.50 | hit mask prefix count to the first pair index |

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

## Queue storage

The six queues of each port are in LUT RAM. With
`(* ram_style = "logic" *)` on the queue memories (synthesis only, same
commit) the slice grows from 3,606 to 6,835 LUT4 and from 3,390 to 7,422 FF,
and LUT RAM falls from 334 to 202 DPR16X4. The LUT RAM queues are kept.

## Seeds and what was not checked

Runs 1 to 5 used nextpnr's default seed. The netlist of run 5 was also placed
and routed with `--seed 2` and reached 110.00 MHz. The flow was run for
engine 3 only, because the other engines differ only in their table contents.
