# Out-of-context area and timing of engine_slice

We synthesized `engine_slice` alone (engine 3, default tables from
`rtl/tables`) and placed and routed it out of context on the LFE5U-85F,
speed grade 7, CABGA554, against 106 MHz. That is a third above the 80 MHz
core clock, which the full device is expected to take back. At commit 6760886
one slice takes 4,155 COMB sites and reaches 118.08 MHz (111.50 MHz with
`--seed 2`), synthesized with `-nowidelut` as the project flow does. At
92d5476, before the area work below, it took 6,399 COMB sites and reached
120.37 MHz.

## Area

Twelve slices at 6,399 sites would fill 92% of the device's 83,640 COMB sites
alone, so the slice had to shrink. The COMB count of nextpnr holds the LUT4
cells, two sites for every CCU2C and about six for every TRELLIS_DPR16X4
(four LUTs in RAM mode and the write slice beside them). At 92d5476 the LUT RAM
alone took about 2,100 sites. We measured the parts by synthesizing
`engine_port` and `engine_calc` alone and small copies of the pair test and
the finder (LUT4, CCU2C, DPR16X4):

| Part | LUT4 | CCU2C | DPR16X4 |
|---|---|---|---|
| crossbar port (each of two) | 423 | 19 | 66 |
| calculator (each of two) | 376 | 120 | 54 |
| 32 pair tests with the bank select of two test banks | 993 | 0 | 0 |
| 32 pair tests on one bank | 617 | 0 | 0 |
| finder prefix count and drain | 332 | 0 | 0 |
| finder with two carry chains | 124 | 32 | 0 |

These changes were made, each checked with the unit benches:

1. The inner copies of three events moved from one LUT RAM per calculator into
   one DP16KD per calculator. The finder's drain stage now gives the block RAM
   its address, so the word is out in the cycle of the pair as before.
2. The seed buffer holds two events instead of four. Event n writes from W+48,
   and event n-2, which used the same half, was last read in W+47, when event
   n-1 is handed over. This relies on win_start coming at least 32 cycles
   apart, as the rest of the engine does.
3. The outer-copy ring is read through one address (the start of the finder
   or the next load), which halved its LUT RAM.
4. In the calculator the two sums that add back bit 17 of the inverse dr word
   only add the bits from 17 up, the clamps look at the sign bits instead of
   comparing 32-bit values, and |x| <= max is tested on the folded value
   `x ^ sign`, with no negation. The products are exact in these widths, so
   the results are unchanged.
5. The finder drops the two lowest hits with `x & (x - 1)` twice instead of
   the saturating prefix count.
6. The producer tests one register bank, loaded in W+33 from the bank being
   stored. The window lookup now starts from the copy the inner port is about
   to take, so the last inner copy is stored in W+32 and the load needs no
   bypass. Before, every test selected one of two banks by event parity.
7. The port's arbiter starts from a registered flag per queue (count not
   zero) instead of decoding the count, to win back the timing lost in 6.

| Resource | 92d5476 | a0eb848 (1 to 4) | a0eb848 and 5 | 8dca2c0 (1 to 6) | 6760886 (1 to 7) |
|---|---|---|---|---|---|
| TRELLIS_COMB (nextpnr) | 6,399 | 4,772 | 4,663 | 4,130 | 4,155 |
| LUT4 | 3,571 | 3,118 | 2,937 | 2,402 | 2,429 |
| CCU2C | 281 | 193 | 225 | 225 | 225 |
| TRELLIS_DPR16X4 | 338 | 181 | 181 | 181 | 181 |
| TRELLIS_FF | 3,520 | 3,576 | 3,576 | 3,567 | 3,579 |
| DP16KD | 5 | 7 | 7 | 7 | 7 |
| MULT18X18D | 8 | 8 | 8 | 8 | 8 |
| Fmax (MHz) | 120.37 | 114.01 | 116.27 | 100.72 | 118.08 |
| Fmax, `--seed 2` (MHz) | 121.04 | not run | not run | 108.86 | 111.50 |

The column "a0eb848 and 5" was placed from the working tree and not
committed on its own. The commit message of 8dca2c0 quotes 4,124 sites at
106.29 MHz, which came from a netlist synthesized just before the copy into
the tested bank was rewritten as a loop for Icarus. The committed code gives
the figures in the table, and its default placement misses 106 MHz.

The slice is 35% smaller in COMB sites. Twelve of them save about 26,900
sites and take 24 DP16KD more. The LUT RAM left is in the port queues (132),
the seed buffer (30) and the ring (19). The critical path still runs from the
inner port's queues (now the nonempty flags) through the arbiter and the head
select into the pair window block RAM:

```
Info:   clk-to-q  0.46  0.46 Source u_inner_port.nonempty_TRELLIS_FF_Q_5.Q
Info:      setup  0.00  8.47 Source window_mem.0.0_DOB7_TRELLIS_FF_Q.DI
Info: 2.33 ns logic, 6.14 ns routing
Info: Max frequency for clock 'clk': 118.08 MHz (PASS at 106.00 MHz)
```

The target of 3,000 sites per slice was not reached. The two ports take about
1,750 sites, most of it in the queue LUT RAM and the 6-to-1 head select. Every
queue needs its own write port because all six taggers can push in the same
step, so the queues cannot share memories. The 32 tests take about 450 LUT4,
and a calculator alone now takes 252 LUT4 and 64 CCU2C. Sharing the cut-bank
select between the calculators was tried and saved 2 LUT4, so it was dropped.
Taking the queue's number as the copy's link field instead of storing it saves
6 DPR16X4 per port, but the port alone grew by 20 LUT4 in synthesis, so that
was not made either.

The unit benches (44,518 checks against the step reference, 20,960 against
the model library, and the four-state check in Icarus) pass at a0eb848,
8dca2c0 and 6760886. To see that they reach the rewritten clamps, a copy with
the positive z0 clamp set to 510 instead of 511 was run, and it failed 85
checks. The whole design was not placed again for this record.

## Commands

From the repository root, with the products under `build/engine/ooc`
(runs 1 to 7 used the same commands):

```
mkdir -p build/engine/ooc
yosys -q -l build/engine/ooc/synth.log -p "read_slang rtl/common/l1tt_pkg.sv rtl/engine/engine_port.sv rtl/engine/engine_calc.sv rtl/engine/engine_slice.sv -G ENGINE=3 -G TABLE_DIR=\"rtl/tables\"; synth_ecp5 -nowidelut -top engine_slice -json build/engine/ooc/engine_slice.json; tee -o build/engine/ooc/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 106 --threads 1 --detailed-timing-report --json build/engine/ooc/engine_slice.json --report build/engine/ooc/report.json --log build/engine/ooc/pnr.log
```

Runs 1 to 5 and 7 were synthesized without `-nowidelut`, runs 6 and 7nw with
it. nextpnr exits with an error when the clock misses 106 MHz, so the target
must treat a nonzero exit as a failed run. Runs 1 to 4 were made without
`--detailed-timing-report`, which only adds net timings to the JSON report.

## Timing at 92d5476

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

## At 6a5328b

With the finder ring in block RAM (357d9a6) and the seed buffers back in LUT
RAM (6a5328b), `make ooc UNIT=engine_slice` (engine 3, default placer seed,
against 106 MHz) placed 3,902 COMB sites, 162 RAMW sites, 10 DP16KD and
8 MULT18X18D, and routed at 109.58 MHz in 130 s. The critical path now starts
at the ring's block RAM, which has no output register:

```
Info:   clk-to-q  5.05  5.05 Source ring_count.0.0.DOB1
Info:    routing  1.03  6.08 Net head_count[1] (71,46) -> (69,44)
Info:      setup  0.00  9.13 Source event_pair_trunc_TRELLIS_FF_Q.DI
Info: 6.09 ns logic, 3.04 ns routing
```

Five LUT levels follow the 5.05 ns clock-to-out of the DP16KD. It meets the
out-of-context target, with 0.3 ns to spare. Only this one seed was run.

## Seeds and what was not checked

Runs 1 to 7 used nextpnr's default seed. With `--seed 2` the netlists of
run 5, run 7 and run 7nw reached 110.00, 115.66 and 121.04 MHz. The flow was
run for engine 3 only, because the other engines differ only in their table
contents.

## One DSP row

The full design places four engines in each DSP row, fed by one row stage of
the broadcast, so a row was timed alone as well. `engine_row_ooc` holds the
row stage and engines 4 to 7 with their ports (`make ooc UNIT=engine_row_ooc`,
two seeds side by side, against 106 MHz).

A first synthesis without the keep attributes of `flow/keep_units.ys` merged
the four engines' schedule registers into one chain (78 `start_delay` flops
for four engines, one `s7_bank` for eight calculators), which the full
synthesis does not do. Its critical path was that merged `s7_bank` crossing
the row. The target now takes the engine lines of that script.

| Commit | Change | Seed 1 | Seed 2 |
|---|---|---|---|
| c65434d, merged registers | none | 102.92 MHz, ring block RAM into the pair truncation flag | not routed, stopped |
| 00a2e9f, merged registers | truncation flag a cycle later | 106.25 MHz | 96.21 MHz, merged `s7_bank` across the row |
| 1262ed2, registers kept | | 96.75 MHz | 103.01 MHz |

With the registers kept the row takes 15,580 COMB sites, 13,595 FF, 40 DP16KD
and 32 MULT18X18D, and both seeds miss 106 MHz on the same path in the inner
port: from the round-robin pointer through the arbiter's choice and the queue
head multiplexer to the address of the pair window table, which is looked up
from the copy the port is about to take. Six LUT levels take 1.90 ns and the
routing 7.81 ns (seed 2):

```
Info:   clk-to-q  0.46  0.46 Source g_engine[0].u_engine.u_inner_port.rr_TRELLIS_FF_Q.Q
Info:    routing  1.87  6.26 Net g_engine[0].u_engine.u_inner_port.rr_TRELLIS_FF_Q_1_DI[0] (72,32) -> (61,40)
Info:    routing  1.53  9.52 Net g_engine[0].u_engine.inner_coming[0] (60,44) -> (75,46)
Info:      setup  0.19  9.71 Source g_engine[0].u_engine.window_mem.0.0.ADB4
Info: 1.90 ns logic, 7.81 ns routing
```

Looking the window up one cycle later, from the registered copy, moves the
last store write onto the cycle in which the stores are copied to the test
bank (W+33), so the fix needs either a bypass of that write or the producer
and finder one cycle later. Neither is made yet. Both runs took about 16
minutes on a loaded machine, and the floorplan of the full design, which
binds the window table's block RAM in the EBR row below the engine, was not
applied here.

## Port and slice area at 06cdbb3

The whole design filled 83% of the COMB sites at be30461, and the crossbar
ports and engine slices were the largest share we could still trim without
changing what the slice does at its ports. All figures below come from the
hierarchical synthesis of `l1tt_top` (`read_slang --keep-hierarchy`,
`synth_ecp5 -nowidelut -noflatten`, then `stat`), and COMB sites are counted
as LUT4 + 2 x CCU2C + 6 x TRELLIS_DPR16X4. The slices differ by a few LUT4
from engine to engine, so their figures are averages.

| Module, per instance | be30461 | 06cdbb3 |
|---|---|---|
| engine_port LUT4 / CCU2C / DPR16X4 / FF | 457 / 19 / 66 / 204 | 335 / 13 / 60 / 210 |
| engine_port COMB sites | 891 | 721 |
| engine_slice (outside ports and calculators) LUT4 / CCU2C / DPR16X4 / FF | 1,066 / 59 / 30 / 1,770 | 1,014 / 59 / 30 / 1,714 |
| engine_slice COMB sites | 1,364 | 1,312 |
| 24 ports and 12 slices, COMB sites | 37,755 | 33,052 |
| whole design, COMB sites | 69,150 | 64,392 |

The ports give 4,081 sites and the slices 622, together 4,703. The other 55
of the design total moved in modules whose code did not change (the merger
by 55, the spy by 9 the other way, the training and the counters by a few),
which is the spread of the mapping there.

What changed in the port:

1. The six queues keep 39 bits of the copy word. Queue q only takes copies
   from tagger q, every tagger writes its own number into the link field
   (the `LINK` parameter of `tagger`), and the broadcast keeps each tagger on
   its own lane whatever the tables say, so the link of a queued copy is
   always q. The head select puts the queue number back into bits 38:36.
   A queue takes 10 DPR16X4 instead of 11.
2. The one-hot grant is registered. It is formed a cycle ahead from a kept
   flag per queue (more than one copy, or one that is not being taken), the
   step's arrivals and the next rr, so the arbiter no longer sits between
   the flops and the window table address. The window end clears grant and rr
   through the flop reset and stays out of that logic.
3. The queue pointers are 4-bit LFSRs, which never reach 0. Word 0 of every
   queue RAM therefore stays zero, a queue that will not be granted gets read
   address 0 with the grant, and the head select is an OR of the six heads
   (two LUT4 a bit instead of four).
4. The copies left after step 31 come from a running total over the port
   (pushes less takes) instead of six queue levels summed in pairs.

In the slice, the stored region mask is cleared with each copy to the tested
bank and takes the place of the 32 valid bits, a one-hot write slot that
steps with the inner take replaces the store index decode, and the hit count
is a plain `$countones`, which maps 27 LUT4 smaller than the nibble counts.

The seed buffer's write data select (121 LUT4 a slice) and its read select
(about 65) were measured and kept. They follow from splitting the buffer by
seed index parity so that both calculators can write in one cycle, and every
other layout we tried needs twice the LUT RAM. The 32 pair tests take about
410 LUT4 and are close to four LUT4 per region select and per bend compare.

## Timing at 06cdbb3

`make ooc UNIT=engine_row_ooc` and `make ooc UNIT=engine_slice`, seeds 1 and
2 against 106 MHz. The be30461 columns were run again from an export of that
commit, and the row gives the same figures as at 1262ed2.

| Unit | be30461 seed 1 | be30461 seed 2 | 06cdbb3 seed 1 | 06cdbb3 seed 2 |
|---|---|---|---|---|
| engine_row_ooc | 96.75 MHz | 103.01 MHz | 107.85 MHz | 108.98 MHz |
| engine_slice | 117.45 MHz | 124.58 MHz | 124.05 MHz | 121.37 MHz |

The row places 14,008 COMB sites instead of 15,580, the slice 3,459 instead
of 3,869. The row's critical path has left the port and is now the hit count
into the write data of the ring's block RAM, in both seeds:

```
Info:   clk-to-q  0.46  0.46 Source g_engine[0].u_engine.count_hits_TRELLIS_FF_Q_24.Q
Info:      setup  0.20  9.27 Source g_engine[0].u_engine.ring_count.0.0.DIA5
Info: 2.72 ns logic, 6.55 ns routing
```

The steps on the way did not all meet the target:

| State | Row seed 1 | Row seed 2 | Critical path |
|---|---|---|---|
| 7196f7e, registered grant | 104.95 MHz | 106.04 MHz | broadcast register through push and the next count into the arbiter |
| cf93d4b, arrivals entering the search last | 106.42 MHz | 107.91 MHz | grant through the encoded link, placed towards the store, back into rr |
| zero word with the window end inside the arbiter, not committed | 90.23 MHz | 93.22 MHz | step compare (a carry chain) through the window end into the arbiter |
| 8f65a3c | 111.17 MHz | 111.61 MHz | hit count into the ring block RAM |
| 06cdbb3 | 107.85 MHz | 108.98 MHz | hit count into the ring block RAM |

The uncommitted state also failed `engine_slice` (92.88 and 95.03 MHz) on the
same path, which is why the window end now only resets flops. From 8f65a3c to
06cdbb3 only the truncation count changed, and the worst path is the same one
with another placement.

## Checks at 06cdbb3

`tb/unit/engine/run.sh` passes: 44,246 checks against the step reference and
20,960 against the model library with no failure, all four forced collisions
stop on their own assertion, and the four-state run in Icarus shows no unknown
output. A simulation check in the slice compares the one-hot write slot with
the port's store index on every inner take. Besides these, the new port was
run against the be30461 port in Icarus with the link field equal to the lane,
and every output matched in every cycle (take_next in cycles with a take):
689,891 cycles with occupancies from zero to full and a reset every 997
windows, and 599,799 cycles with windows 25 to 50 cycles apart and a one-cycle
reset about every 3,000 cycles. That bench holds a copy of the old
module and is not part of the repository.

The top-level testbench (`tb/run_tests.sh`, every line of the test list) was
run once at 8f65a3c and once at 06cdbb3, with 38 passed and none failed each
time. The full design was not placed and routed for this record.

## Engine paths of the full-size release run

The release run of the whole design missed the core clock on four paths
inside the engines and on one reset net into them. The worst slacks over seeds
3, 1, 2 and 5 at 12.5 ns, and at 11.5 ns where seeds 3 and 1 were listed
again:

| Path | 12.5 ns | 11.5 ns |
|---|---|---|
| `window_mem` DOB (no output register) into `store_low`, `store_mask` | -0.904 ns (engine 11) | -1.904 ns, seven endpoints |
| `count_hits` through the hit count into `ring_count` DIA | meets | -0.727 ns (engine 0) |
| `remaining` through the load decision and `untested` into `close_untested` | -0.243 ns (engine 9) | -1.243 ns |
| `u_inner_port.take_valid` through the copies left into `close_trunc` | meets | -0.005 ns (engine 7) |
| `g_engine[11].slice_rst` to `g_engine[1].win_start` | -1.280 ns | -2.280 ns |

The window word leaves its block RAM 5.05 ns after the clock and then spreads
over 512 store flops, and the hit count is a 32-bit popcount in front of a
block RAM that the floorplan puts in the EBR row. Both now pass a register
first (`window_word`, `rank_count`), which costs a cycle each: the stores are
written in W+3 to W+33, the test bank is loaded in W+34, the producer starts
in W+33 and the finder runs in W+39 to W+70. We took the two cycles back
after the finder. The calculator decides the rinv and tanl cuts in stage 6 and
turns the z0 cut into two bounds on `p4 >>> 7` there, so stage 7 gives the
pass flag and the seed leaves seven cycles after its pair. The hand-over in
W+79 takes the seeds of its own cycle into the count and the flag. So
`seeds_ready`, `seed_count`, `trunc` and the seed words keep their cycles, and
only the pair, untested and seed counter increments come later (by two, three
and one cycle).

The close flag and counts are now formed a cycle after the last step from
registered parts (hits left, outer copies not yet loaded, the load), and the
port's copies-left total takes pushes less the take as one registered signed
change instead of `take_valid`, which drives the whole store. In the core the
window flags of each engine reset from the engine's own `slice_rst`. After the
coarse synthesis of `l1tt_top` with `flow/keep_units.ys`, `g_engine[1].win_start`
is a `$sdff` with `SRST` on `u_core.g_engine[1].slice_rst`, and the keep
assertion of the script still passes. Only engine 1 was looked at.

The new simulation checks led to one more change. A ring read in the cycle of
a write to the same address was possible before: the first ring write of an
event (index 0) came while the finder of the event before could still load
its copy 16 in its last steps, and that word went into the truncated pair
count. The RTL model returns the old word, so no bench saw it. A check on
every used ring read stopped the engine bench at the unchanged code (engine
3, copy 16). The ring is now addressed with the event parity as its top bit,
32 deep in the same three block RAMs.

`make ooc UNIT=engine_row_ooc`, seeds 1 and 2 against 106 MHz:

| | 7db9e2e | b595c30 |
|---|---|---|
| Fmax, seed 1 | 111.51 MHz | 124.24 MHz |
| Fmax, seed 2 | 116.95 MHz | 128.83 MHz |
| LUT4 / DFF | 10,410 / 12,754 | 10,703 / 12,678 |
| DP16KD / MULT18X18D | 40 / 32 | 40 / 32 |
| place and route, seed 1 / seed 2 | 305 s / 278 s | 364 s / 368 s |

```
7db9e2e  Info:   clk-to-q  0.46  0.46 Source g_engine[0].u_engine.count_hits_TRELLIS_FF_Q_10.Q
7db9e2e  Info:      setup  0.20  8.97 Source g_engine[0].u_engine.ring_count.0.0.DIA5
b595c30  Info:   clk-to-q  0.46  0.46 Source g_engine[3].u_engine.g_calc[0].u_calc.s4_inv_top_TRELLIS_FF_Q.Q
b595c30  Info:      setup  0.00  8.05 Source g_engine[3].u_engine.g_calc[0].u_calc.s5_tanl_TRELLIS_FF_Q_5.DI
b595c30  Info:   clk-to-q  0.46  0.46 Source g_engine[3].u_engine.count_hits_TRELLIS_FF_Q_15.Q
b595c30  Info:      setup  0.00  7.76 Source g_engine[3].u_engine.rank_count_TRELLIS_FF_Q_5.DI
```

The worst paths are now calculator stage 5 (seed 1) and the popcount into its
new register (seed 2). An intermediate state without the ring parity
(3f4c1c5) reached 121.30 and 119.22 MHz.

### Checks

`tb/unit/engine/run.sh` passes at b595c30 with 57,877 checks against the step
reference and 106,002 against the model library, the same totals and event
statistics as at 7db9e2e. Each new check was seen to stop the bench on a
broken copy: the pass flag check with the `M >= 512` term of the z0 bound
dropped, the ring read check with the parity bit removed, the write slot check
with the slot stepping on the take instead of the store, and the close flag
check with the untested count taken from `following`. The copies-left change
without the take failed 1,234 of the 57,877 checks. Starting the finder
one cycle early (W+38) stopped on the hit count check. The bench has no cut
table with `z0_max` of 510 or 511, so the z0 bounds were also compared with
the fold-and-compare form for every d from -2,287 to 2,287 and every `z0_max`
(4,684,800 cases, none differ), outside the repository.

The top-level testbench (`tb/run_tests.sh`, every line of the test list)
passed at b595c30, 64 passed and none failed, with the frame start at
2,997,814 ps in the latency check over all runs. The lines for the engines
had also passed at 3f4c1c5 (14 of 14). The full design was not placed and
routed, so `flow/floorplan.py` was not run on it, and `engine_slice` alone was
not run out of context.

## Reset copies in each slice (2eb16e3, 6fad936)

Each engine slice took its pipeline reset from one flop in `l1tt_core`, which
drove 487 resets and enables over up to 68 by 52 tiles at full size; in run
103 seed 3 (`runs/pnr_full.md`, seventeenth round) engine 7's copy lay 9.06 ns
of route from its pair-test store. The slice's `rst` port is now a set of
equal copies (`SLICE_RESETS`), each a register of its own in `l1tt_core`,
and the row harness makes them the same way from its `rst` port. 2eb16e3 has
nine, one per part. 6fad936 had three (the flop resets with no logic behind
them, the two ports, the rest), to take load off `pipe_rst_src`; at full
size its committed seed missed the core clock on other paths (run 106), and
the nine were restored (`runs/pnr_full.md`, eighteenth round).

`make ooc UNIT=engine_row_ooc`, seeds 1 and 2 against 106 MHz. 7e0e86a (the
RTL before) and 2eb16e3 ran on the same machine at the same time:

| | 7e0e86a | 2eb16e3, nine copies | 6fad936, three copies |
|---|---|---|---|
| Fmax, seed 1 | 112.74 MHz | 127.45 MHz | 120.42 MHz |
| Fmax, seed 2 | 118.81 MHz | 129.55 MHz | 123.35 MHz |
| LUT4 / DFF | 10,843 / 12,686 | 10,844 / 12,725 | 10,817 / 12,701 |
| place and route, seed 1 / seed 2 | 289 s / 264 s | 285 s / 300 s | 280 s / 220 s |

Worst paths, from the `--report` files: at 7e0e86a calculator 0 of engine 2,
`s5_bank` into `s6_cuts_pass` (19 cells, 8.87 ns), and engine 0's
`count_hits` into `rank_count` (8.42 ns); at 2eb16e3 engine 0's `count_hits`
into `rank_count` (7.85 ns) and calculator 1 of engine 3, `s4_inv_top` into
`s5_rinv` (7.72 ns); at 6fad936 engine 3's `count_hits` into `rank_count` on
both seeds (8.30 and 8.11 ns). No worst path is a reset path, since out of
context the reset comes from a port; the slice reset's reach shows only at
full size.

`tb/unit/engine/run.sh` passes at 2eb16e3 and at 6fad936 with 57,849 checks
against the step reference and 106,002 against the model library. A
simulation check in the slice stops on copies apart; the bench with its
reset value one bit short stopped on it at both commits:
`engine_slice.sv:80: ... engine 3: reset copies apart (011111111)` and
`engine_slice.sv:83: ... reset copies apart (011)`.
