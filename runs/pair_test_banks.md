# Pair-test banks by event parity

Until 3851278 each engine slice stored the window entries of its inner copies
in a store bank (W+2 to W+32) and copied the whole bank in W+33 into the test
bank that the producer reads. The store and test flops of one bit have
different clock enables, so they never share a slice, and run 72 placed 42,636
of wire in that copy over twelve engines (Full-size place and route, eighth round).
A trial version without the copy was built (commit 7d2709b, which was not
kept, so it is not in the history of this repository). Event n stores into bank n mod 2 and its tests
read the same bank, so the stores of event n+1 (W+34 to W+64) always go to the
other bank while event n is tested (W+34 to W+65). The masks of a bank are
cleared in W+33 of the next event, in the cycle of its last test, so an entry
that the event after does not store again fails every test, as before.

## Bank select

The read stage registers the parity next to the outer copy, and the test stage
registers a one-hot of {parity, region} (16 bits), so the mask half of the
test is an AND-OR of 16 bits with no select logic per entry. The bend bounds
go through a 2:1 multiplexer on the registered parity before the two signed
compares. Two other forms were synthesized and not kept:

| Form | engine_slice LUT4 | FF |
|---|---|---|
| one-hot {parity, region}, bounds multiplexed (kept) | 2,455 | 3,286 |
| one-hot halves, a full test per bank, OR of the two | 2,461 | 3,285 |
| binary 16:1 select on {parity, region}, bounds multiplexed | 2,497 | 3,273 |

Three versions of the kept form, which differed only in the signal selecting
the bank to clear and in names, gave 2,454, 2,461 and 2,455 LUT4, so the first two forms are equal within the mapping's
spread. Each entry now reads 32 stored bits instead of 16, and at two stored
bits per LUT4 the test takes about 15 LUT4 more per entry. The write enables
double as well (64 instead of 32).

## Results

Synthesis is `make ooc UNIT=engine_slice` up to `stat` (`synth_ecp5
-nowidelut`, the flat slice with its ports and calculators). The row is `make
ooc UNIT=engine_row_ooc OOC_SEEDS=1` with `scripts/place_dump.py` as the
pre-route script, 3851278 in its own worktree beside 7d2709b. Wire is the
half-perimeter of the placed nets as `place_dump.py` writes them, and the
pair-test area sums the nets named after the pair-test registers, their write
enables, the write slot, the test select and parity, and the `g_test` logic
with `test_hits`.

| | 3851278 | 7d2709b |
|---|---|---|
| engine_slice LUT4 / CCU2C / FF / DPR16X4 | 1,961 / 213 / 3,271 / 150 | 2,455 / 213 / 3,286 / 150 |
| engine_row_ooc LUT4 / CCU2C / FF / DPR16X4 | 8,018 / 852 / 13,419 / 600 | 10,012 / 852 / 13,479 / 600 |
| row COMB sites placed | 14,008 | 16,000 |
| row wirelength after the placer's last iteration | 81,633 | 84,560 |
| row pair-test area wire | 7,704 | 11,024 |
| row Fmax, seed 1, against 106 MHz | 107.85 MHz | 108.17 MHz |
| row place and route | 385 s | 487 s |

```
3851278  Info:   at iteration #20: temp = 0.000000, timing cost = 1702, wirelen = 81633
3851278  Info: Max frequency for clock 'clk': 107.85 MHz (PASS at 106.00 MHz)
7d2709b  Info:   at iteration #28: temp = 0.000000, timing cost = 3056, wirelen = 84560
7d2709b  Info: Max frequency for clock 'clk': 108.17 MHz (PASS at 106.00 MHz)
```

In the row the copy was short to begin with. The pair-test registers and
their enables came to 4,429 for four engines, about 1,100 an engine, against
3,550 an engine in run 72, because the row is placed alone and compactly. The
two banks then do not take wire away in the row. Both banks run to the test
logic, which is twice as large, and the pair-test area grows by 3,320 (43%),
of which the test logic and the test select and parity take 3,233. The row's
wire as a whole grows by 2,927 (3.6%). The critical path is the same in both, the hit count
into the ring block RAM (2.72 ns logic, 6.5 ns routing).

An earlier netlist of the two banks, which differed only in the signal that
selects the bank to clear, placed to 82,443 and routed at 111.14 MHz on the
same seed. The spread between the two runs (2,100 of wire, 3 MHz) is as large
as the Fmax difference to 3851278, so only the area and the LUT4 count are
firm.

## Checks

The engine testbench (`tb/unit/engine/run.sh`, engine 3) passes its directed
and random events against the step reference with 44,246 checks, the
generated events against the model with 20,960 checks, and the four-state
check, all with no failure and unchanged. The script stops at its forced
collision `inner`, which now fails, so the model events and the four-state
check were run by hand with the script's own commands. The case's three window starts in a row store into the pair-test bank under
test before the inner copy store collides, so the new assertion stops the run
first and the inner copy assertion is not reached. `window` and `invdr` stop
on their own assertions, and `outer`, which the script no longer reaches,
stops on its own assertion when run by hand. The bench needs a collision case
that breaks the period without a pair-test bank clash, or a case of its own
for the banks. Neither was written.

The two new checks were seen to fire on broken copies, one at a time and then
restored: the store bank taken from `prod_parity` instead of `port_event`
(`pair-test bank 0 stored and tested in one cycle`), and the bank of the event
under test cleared (`pair-test bank 0 cleared under test`). A first version
cleared the bank by `port_event`, which holds the parity of the event after
next only once that window has started, so after the last event of a run it
cleared the bank under test. The clear check stopped the first bench run on
it.

`make lint` passes on the whole design. Not run: the full design, seeds
other than 1, `engine_slice` place and route, and the top-level tests.

## Recommendation

The two banks cost 494 LUT4 an engine (25% more than the slice's 1,961), about
5,900 LUT4 for twelve engines or 7% more of the device's COMB sites on a
design that was at 78%. In the row they add 3.6% of wire instead of saving
any. In the full design the copy spreads to about 3,550 an engine, so the
saving there is at most the 42,636 of run 72, less the wire of the larger
test logic, which spreads the same way. We do not think the LUT4 are worth it
and keep the copied test bank. A placement of the full design with the two
banks would settle the wire, and was not run. Since then the shared port
queues alone have made the whole design route (run 74, Full-size place and
route, ninth round), so the pair-test copy is no longer in the way.
