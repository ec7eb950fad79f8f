# Power-up state, frame builds cut by a reset, checks across a timeline load

Three defects of the RTL of 49f4c53, each shown by a top-level run against
the specification, were mended in dfe640d, 61a84c5, a5c3553 and acd7675.
Each has a top-level test in `tb/tests_resets.svh`, written from the
specification by a writer who did not write the mends, run on 49f4c53 and
seen failing there for its own defect, then run on the mended RTL.

| Test | 49f4c53 (before) | acd7675 (after) |
|---|---|---|
| `powerup_state` | `FAIL powerup_state: out 0 event 787: frame differs from the model (66 errors)`; `+powerup=word` alone 22 frames, `+powerup=state` alone 62 | pass, 0 mismatching frames after the power-up and after a pin reset with the clocks running, seeds of all 13 engines checked |
| `spy_reset_build` | `FAIL spy_reset_build: record 0 (event 8e5, reset from cycle 90): out 0 frame of type 0, count 9, 0 seed words, the idle frame expected (80 errors)` | pass, resets first seen in each cycle from 90 to 107 and in 127 |
| `timeline_set_traffic` | `slot buffer: slot 12 released in the cycle of entry 10` (`$error`, the run stops) | pass, 12 timeline sets and a pin reset in phase 10 |

The whole CI list passed 57 of 57 on the first mends (dfe640d without the
merger's bank flag change); the list with the three new lines is in the
README's CI row.

## Pipeline running before its reset

Cause: `pipe_rst_src`, `pipe_rst`, the link, merger and broadcast copies and
every engine slice's `slice_rst` had no power-up value, so for the first one
or two core edges the pipeline ran on its power-up state. A port whose
window flags were set pushed a copy into word 0 of a queue RAM, which the
head select reads for every queue it does not grant, so every later copy of
that port was ORed with it, through every later reset.

Fix: the reset registers power up asserted, like the synchronizers. Since
the reset must bring the ports back from any state, each port writes word 0
of its queues in every reset cycle with the broadcast's copy, which the
broadcast now clears in its reset; the broadcast's reset register takes the
early core reset a cycle ahead of the other copies, because a core reset
lasts only two cycles at the ports. An `L1TT_SIM` check holds word 0 at zero
after the first reset of two cycles or more. With the engine bench driving
copies through its resets, as it did before, the check fired, which shows
it failing on a bad input; the bench now clears its buses from a reset's
second cycle, as the broadcast does. The test's power-up state case (the
reset registers forced to 0) first fired the check in the one stray reset
cycle before the real reset, so the check starts after a reset of two
cycles (acd7675, simulation code only).

An audit of every pipeline memory and flop that the reset leaves alone found
one more state that outlives a reset: a build that a timeline load cuts
short leaves the bank's test or idle frame from four events back sendable
under the new timeline. The merger now clears the flag of the bank it
starts to build (dfe640d). No test reaches that case.

## A data frame cut short by a pipeline reset

Cause: the merger fixed the frame kind and header in build cycle 0 and on a
later pipeline reset only marked the build killed, while the reset cleared
the merge state. The builder wrote zero seed words after the reset and the
data header with the count of cycle 90 and a CRC good over what it wrote,
and the spy's frame tap took each write.

Fix: a reset that the merger sees in cycles 90 to 105 turns the build into
the idle frame of the event. The idle header and its CRC are loaded at the
end of build cycle 15 and written in cycle 106, seed words 1 to 11 are
written again as zero in cycles 108 to 118, and the bank is sendable from
the last of them, so the link sends the idle frame from the buffer and the
spy record holds it with its sent-idle flag clear. A reset first seen in
cycle 106 or later leaves the whole data frame, which the link replaces at
the frame start, with the flag set. The test's records for 106, 107 and 127
already passed before the fix.

## Checks across a timeline load

Cause: the slot buffer's check compared the link's `rel_slot` with the entry
of its own phase. The links release slots of the old phase for two cycles
after a load (J+1 and J+2, with J the first cycle in which the unit copies
show the loaded word), and a load that lands at phase 0 puts J+2 after the
jump hold, so gating the check by the reset would not do. The old check also
fired on a pin reset asserted during a release.

Fix: the check follows each slot into its entry and requires that a stub
leaves the buffer as the slot it was released as. Planted fault: the read
slot one entry early (`read_slot <= phase_ahead[4:1] - 4'd2`) makes the new
check fire in `smoke` (see below). The spy's checks of its registered event
compares and error wish also differ from their sources in the one cycle of
a load that lands at phase 3, in which no decision is taken; they now leave
out the jump hold. Every other `L1TT_SIM` check was read and compares values
of the same timeline copy and age, so it holds across a load.

## Found and not fixed

These came out of the audit and the test writing. They are listed in the
README's known issues.

* After a timeline set whose load comes soon after a frame start, the first
  build in the new timeline can write the bank that the link is still
  sending, when the ready event has the low bits of that bank (found by
  reading, not run).
* The counter bank's settling sweep after a core reset drops a counter's
  increments from the third cycle after the reset up to the sweep's visit
  of that counter (up to about 256 cycles), against "it counts from the
  third cycle" of the specification. No producer is known to count that
  early after a core reset; not run.
* The testbench does not run from random initial values: with
  `--x-initial unique` and `+verilator+rand+reset+2`, seeds 1 and 2 stop on
  engine_calc's inner-copy collision check at 70.8 ns, before the first
  reset, and seeds 3 and 5 on the HyperRAM model's CS# check at time 0,
  because the controller's pin flops start at random values.
