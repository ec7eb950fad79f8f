# Receive link out of context

## Fourth round: area of the link and its training

### Cause

The full design fills 83% of the COMB sites (69,150 by the hierarchical
synthesis at be30461), and the six receive links took about 1,730 each. We
looked for logic in `rx_link` and `rx_train` that could go without any change
at the link's ports. The per-register cones of the flattened netlist showed
the largest parts: the 32 two-bit entry states with their reset and two write
ports (about 175 COMB with the read mux), the three step-by-step run scans
with their run-length, centre and eye adders (about 220), the gearbox shift
(120) and the CRC terms (150).

### Fix

- The runs are scanned from step 10 down by one scanner that serves the three
  pairs in turn while the sweep is still judging. The scan of step 0 and one
  set of adders for the centre, the eye width and the shortest run finish in
  the first four of the search's 11 cycles, so the search keeps its timing.
- The tap movers step through one adder and get both compares from one
  subtraction.
- The entry outcome sits in LUT RAM, with one flag flip-flop per entry that a
  state write sets and the examination or a reset clears.
- The header records drop event bits 4 to 0 (the entry's own address) and keep
  one data-type bit, so they need 12 rather than 18 bits.
- One incrementer serves every update of the expected event number, the
  header and the stub slots share the CRC advance by one slot, and the gearbox
  shift is written as three mux stages.

Every change was checked against a copy of be30461 run in lockstep: `rx_train`
on its own with random frame, header, control and reset stimulus (six seeds of
a million cycles, 0 differing cycles), and `rx_link` inside the unit bench's
stimulus (52,128 core cycles, 0 differing cycles).

### Run

Hierarchical synthesis of the full design (the command of the area survey),
per link, and `make ooc UNIT=rx_link` at f5a68c5 against be30461.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | COMB |
|---|---|---|---|---|---|
| `rx_link`, before | 856 | 38 | 16 | 688 | 1,028 |
| `rx_link`, after | 701 | 32 | 14 | 645 | 849 |
| `rx_train`, before | 484 | 77 | 0 | 231 | 638 |
| `rx_train`, after | 484 | 38 | 0 | 268 | 560 |

`rx_capture` and `cdc_fifo` (63 COMB) are unchanged, so a link goes from
1,729 to 1,472 COMB, 1,542 less over six. The design total fell from 69,150
to 67,433. The other 175 of that come from modules whose RTL did not change
(engine ports, mergers), whose netlists came out slightly different in this
run.

| Design | rx_clk | core | LUT4 (nextpnr) | FF |
|---|---|---|---|---|
| before, seed 1 | 360.88 MHz | 115.38 MHz | 1,706 | 977 |
| before, seed 2 | 384.91 MHz | 119.57 MHz | 1,706 | 977 |
| after, seed 1 | 401.28 MHz | 113.86 MHz | 1,487 | 971 |
| after, seed 2 | 369.28 MHz | 120.02 MHz | 1,487 | 971 |

```
Info: Max frequency for clock 'rx_clk': 401.28 MHz (PASS at 320.00 MHz)
Info: Max frequency for clock    'clk': 113.86 MHz (PASS at 106.00 MHz)
Info: Max delay posedge clk    -> posedge rx_clk: 3.09 ns
```

Seed 1 is now limited by the training's decision (minimum run against the
shortest run, into the target enables, 2.33 ns logic and 6.45 ns routing), seed
2 by the CRC check as before.

### Not reached and not checked

- The aim was 450 COMB a link. The changes reach 257.
- Two larger savings were tried and dropped. The entry records in a block RAM
  saved 81 COMB but the read out of the RAM left the core at 78 MHz. Marking
  the ring as free of read-write collisions would drop the bypass that
  synthesis builds around it (about 45 LUT4), but a frame overwriting the
  entry under release would then be read differently.
- Full-size place and route has not been run.
## Third round: training after the specification review

### Cause

The review of the training found that a short run at the end of the swept
range was accepted with almost no margin, that one header could not judge a
step for pair 2, and that the DELAYF could be left at tap 127 by a manual
write. The controller now needs runs of five steps, judges each step on two
headers in a row, lowers the minimum after a lap of the start list, reloads a
DELAYF at tap 0 or 127 before it moves and drops the lock for new manual taps.
We timed the link again to see what the extra state costs.

### Run

`make ooc UNIT=rx_link` at 6015345, with the same harness and constraints as
the second round (core 106 MHz, forwarded clock 320 MHz). The Makefile now
places and routes seeds 1 and 2 side by side, one thread each, where the
second round used nextpnr's default seed, so the rows are not seed for seed.

| Design | rx_clk | core | core to rx_clk | LUT4 (nextpnr) | FF |
|---|---|---|---|---|---|
| before, eye checks registered (second round, last row) | 389.71 MHz | 112.44 MHz | 4.05 ns | 1,622 | 957 |
| after, seed 1 | 360.88 MHz | 115.38 MHz | 3.81 ns | 1,706 | 977 |
| after, seed 2 | 384.91 MHz | 119.57 MHz | 3.65 ns | 1,706 | 977 |

Both seeds meet both clocks, and neither log has a hold warning. The link grew
by 84 LUT4 and 20 flip-flops (lap bookkeeping, the first header's result of a
step, the end-tap reload).
The core is still limited by the CRC term of the slot pipeline, not by the
training:

```
Info:   clk-to-q  0.46  0.46 Source link.slot_crc_term_TRELLIS_FF_Q_8.Q
Info: 2.33 ns logic, 6.34 ns routing
Info: Max frequency for clock 'rx_clk': 360.88 MHz (PASS at 320.00 MHz)
Info: Max frequency for clock    'clk': 115.38 MHz (PASS at 106.00 MHz)
Info: Max delay posedge clk    -> posedge rx_clk: 3.81 ns
Info: Max delay posedge rx_clk -> posedge clk   : 1.09 ns
```

The core to rx_clk figure is again a DELAYF control, DIRECTION of pair 2 into
its IOLOGIC (3.25 ns of routing on seed 1), well inside its budget of one core
period. Since the pulse rules only need the skew between DIRECTION or LOADN and
MOVE of one DELAYF under 12.5 ns, this largest delay bounds that skew too.

### Not checked

- Full-size place and route with the new controller has not been run.
- The receive clock is again limited by a plain route from the IOLOGIC into
  the packing register, which moves from seed to seed (360.88 against 384.91
  MHz) and has nothing to do with the training.
- The forwarded clock is still an ideal port of the harness.

## Second round: FIFO without full flag, input delay training

### Cause

In the routed full design (`make pnr-all` at 374f02a), seed 5 missed 240 MHz on
three receive clocks. Their critical paths were the FIFO's write side: the
synchronized read pointer decoded from Gray to binary through three chained
LUTs into `rd_bin_at_wr`, and the receive reset through a LUT into the reset of
`wr_full`, both with long routes across a full die.

```
Info: Critical path report for clock '$glbnet$rx_clk[0]$TRELLIS_IO_IN' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source u_core.g_link[0].u_link.capture.fifo.rd_ptr_sync.sync_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  4.59 Source u_core.g_link[0].u_link.capture.fifo.rd_bin_at_wr_TRELLIS_FF_Q.DI
Info: 1.08 ns logic, 3.50 ns routing
Info: Critical path report for clock '$glbnet$rx_clk[5]$TRELLIS_IO_IN' (posedge -> posedge):
Info:   clk-to-q  0.46  0.46 Source u_resets.g_rx[5].u_rx.rst_TRELLIS_FF_Q.Q
Info:    routing  3.20  3.66 Net rx_rst[5] (124,55) -> (119,89)
Info:      setup  0.36  4.74 Source u_core.g_link[5].u_link.capture.fifo.wr_full_TRELLIS_FF_Q.LSR
ERROR: Max frequency for clock '$glbnet$rx_clk[5]$TRELLIS_IO_IN': 211.01 MHz (FAIL at 240.04 MHz)
```

### Fix

The receive FIFO no longer has a full flag (`cdc_fifo` with `FULL_FLAG` off).
The link writes a word every fourth receive cycle and the core reads one in
every cycle in which one is visible, so at most four of the eight places are
used. The write side keeps only its pointer, its Gray copy and the LUT RAM
write, and the read pointer no longer crosses into the receive domain.
Simulation builds assert that no write finds eight words held. The FIFO bench
saw at most 3 words at 60 MHz in and 80 MHz out, and saw the assertion fire
with the reader stopped. `rx_capture` also registers the receive reset once,
with no logic in front, before it fans out.

The input delay training (`rtl/rx/rx_train.sv`) then came in on the core
side. Its first two versions missed 106 MHz, on paths from the tap compares of
the movers and from the frame CRC check into the controller, so the movers'
busy flag and the frame-found pulse are now registered. With the sweep cut
from 16 steps of 8 taps to 11 steps of 12, to keep a rejoin short, yosys put
the products by 6 and 12 into six MULT18X18D, and the core fell to 101.91 MHz
on a path through one of them (3.50 ns). They are written as shifts and adds
now, and the start step is found by one compare a pair during the search
instead of a ladder of ten. The next run, which only moved the first sweep tap,
came to 107.93 MHz on a path from the run ends through the eye-width compare
into the decision, so the eye checks now get a cycle of their own. The last
run is limited by the CRC term of the slot pipeline (6.56 ns of routing), as
before the training.

### Runs

All runs are `make ooc UNIT=rx_link`: the pin harness `rtl/rx/ooc/rx_link_ooc.sv`,
`constraints/ooc/rx_link.sdc` (core 106 MHz, forwarded clock 320 MHz),
`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static`,
two threads, nextpnr's default seed and no placement region. They are not
comparable with the first round below, which used `rtl/rx/ooc/ooc.sh` with a
region by bank 7.

| Design | rx_clk | core | core to rx_clk | LUT4 (nextpnr) | FF |
|---|---|---|---|---|---|
| 59fc877, before | 364.43 MHz | 118.51 MHz | 1.09 ns | 1,093 | 768 |
| 6ffb114, FIFO without full flag | 376.36 MHz | 118.53 MHz | none | 1,079 | 745 |
| training, first version | 373.13 MHz | 105.91 MHz, fails | 4.13 ns | 1,821 | 938 |
| movers' busy flag registered | 358.04 MHz | 104.79 MHz, fails | 4.06 ns | 1,834 | 940 |
| frame-found pulse registered | 413.22 MHz | 110.82 MHz | 3.84 ns | 1,832 | 941 |
| cheaper controller, 16 steps | 338.29 MHz | 122.35 MHz | 3.59 ns | 1,615 | 950 |
| 11 steps of 12 taps, products written as multiplications | 368.73 MHz | 101.91 MHz, fails | 4.11 ns | 1,765 | 938 |
| 11 steps, shifts and adds, one compare for the start step | 401.77 MHz | 118.37 MHz | 3.77 ns | 1,620 | 955 |
| first sweep tap 72 instead of 64 | 382.26 MHz | 107.93 MHz | 4.01 ns | 1,586 | 955 |
| eye checks registered a cycle before the decision | 389.71 MHz | 112.44 MHz | 4.05 ns | 1,622 | 957 |

Out of context the receive clock was limited in every run by one route with no
logic, from an IOLOGIC output or a pin flip-flop into the packing register,
2.0 to 2.5 ns without a region. In the first row the core to rx_clk figure is
the FIFO read pointer. In the training versions it is the DELAYF control
(MOVE, LOADN, DIRECTION) from core flip-flops into the IOLOGIC, for example:

```
Info: Critical path report for cross-domain path 'posedge clk' -> 'posedge rx_clk':
Info:   clk-to-q  0.46  0.46 Source link.train.delay_direction_TRELLIS_FF_Q_2.Q
Info:    routing  3.28  3.74 Net link.delay_direction[2] (38,40) -> (0,20)
Info:      setup  0.10  3.84 Source pair2_buffer$IOL.DIRECTION
```

It is within its budget of one core period (12.5 ns). The training adds 543
LUT4 and 212 flip-flops to a link by nextpnr's count (1,079 to 1,622 LUT4), a
cost that the plan's estimate of the link does not include. The last run ends
with:

```
Info: Max frequency for clock 'rx_clk': 389.71 MHz (PASS at 320.00 MHz)
Info: Max frequency for clock    'clk': 112.44 MHz (PASS at 106.00 MHz)
Info: Max delay posedge clk    -> posedge rx_clk: 4.05 ns
Info: Max delay posedge rx_clk -> posedge clk   : 1.09 ns
```

### Not checked

- The fix has not been placed and routed at full size, so the effect on the
  receive clocks of seed 5 is not known.
- One seed only for each run. The slack histogram of the last run starts at
  +540 ps and the log has no hold warning, but no other seed was run.
- The forwarded clock is a port of the harness and treated as ideal, as in the
  first round, and nextpnr does not time the data pins into the IDDRX1F.
- The DELAYF control nets are timed only as the cross-domain figure above.

## First round: receive link and tagger

We placed and routed `rx_link` (with `rx_capture` and its FIFO inside) and
`tagger` each alone on the LFE5U-85F-7 in CABGA554. The core clock is
constrained to 106 MHz and the rx capture clock to 320 MHz, which leaves a third
over their real 80 MHz and 240 MHz for the full design. The figures below are
from commit 07db65c, run with:

```
SEED=1 bash rtl/rx/ooc/ooc.sh      # and SEED=2, 3, 4
```

The script runs, for each unit:

```
yosys -p "read_slang -v <yosys datdir>/ecp5/cells_bb.v <TRELLIS_IO blackbox> <sources> --top rx_link_ooc" \
      -p "synth_ecp5 -top rx_link_ooc -json rx_link.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --seed 1 --threads 1 --pre-pack rtl/rx/ooc/clocks.py --json rx_link.json
```

`rtl/rx/ooc/clocks.py` sets the two clocks with `ctx.addClock` and keeps the
link in a region next to bank 7 (x 1 to 30, y 12 to 52), where the floorplan
puts it. The harness `rtl/rx/ooc/rx_link_ooc.sv` gives the three data pairs
input buffers on the pins of link 0 (J6, F5, F2, LVDS), because nextpnr places
DELAYF and IDDRX1F only beside a pin-constrained PIO. The tagger was built with
zero default tables, since `rtl/tables` did not exist yet. The contents change
only the EBR initial values.

### Results

| Unit | LUT4 (yosys) | LUT4 (nextpnr, with carry and RAM) | FF | EBR | LUT RAM | IOLOGIC |
|---|---|---|---|---|---|---|
| rx_link | 957 | 1,165 | 768 | 1 | 22 DPR16X4 | 3 |
| tagger | 86 | 86 | 230 | 2 | 0 | 0 |

| Seed | rx_link core | rx_link rx_clk | tagger core | Hold |
|---|---|---|---|---|
| 1 | 129.94 MHz | 381.24 MHz | 155.11 MHz | no violation |
| 2 | 132.35 MHz | 388.65 MHz | 155.11 MHz | no violation |
| 3 | 128.85 MHz | 402.58 MHz | 158.20 MHz | no violation |
| 4 | 136.20 MHz | 386.55 MHz | 156.03 MHz | no violation |

All four seeds meet both targets. Seed 1 ends with:

```
Info: Max frequency for clock 'rx_clk': 381.24 MHz (PASS at 320.00 MHz)
Info: Max frequency for clock    'clk': 129.94 MHz (PASS at 106.01 MHz)
Info: Max delay posedge clk    -> posedge rx_clk: 1.09 ns
Info: Max delay posedge rx_clk -> posedge clk   : 1.31 ns
```

The two crossing lines are the Gray pointers into their first synchronizer
flop. On seeds 1 to 4 they stay between 1.03 and 1.32 ns, far under one source
period (4.17 ns for rx_clk, 12.5 ns for the core). The remaining core path runs
from `in_frame` through the slot and header decode to the reset of
`slot_index` (7.70 ns, 2.27 ns of it logic). The tagger is limited by the EBR
read of the layer-pair table into the output register (5.05 ns clock to
output, 6.45 ns in all).

The LUT count is above the plan's 700 per link (4,200 for six) and is reported
as measured. We have not broken it down by function. The ring needs one EBR per
link in 512 x 36 mode instead of the two of the plan.

### Failed attempts and their fixes

| Step | rx_clk | core | What limited it |
|---|---|---|---|
| No input buffers | - | - | `ERROR: DELAYF ... must be connected directly to top level input or output` |
| Buffers without LOC | - | - | `ERROR: IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used with pin-constrained PIO` |
| Buffers on link 0 pins, FIFO full combinational (c9d408b) | 256.94 | 109.24 | synchronized read pointer, full compare and RAM write enable in one cycle |
| Full registered from the next write pointer (42e896e) | 184.71 | 109.87 | four gates from `fifo_write` through the pointer increment to the full flop |
| Full from a pipelined count, gearbox mux one cycle after the word (4a180cf) | 331.90 (seed 1), 307.79, 267.52, 318.27 | 115 to 120 | placer put the capture flops and FIFO 2.8 ns of routing away from the pins |
| Region by bank 7, one flop per pair at its pin | 336 to 421 | 104.24, 107.87, 106.26, 104.89 | CRC compare and lock decision in the cycle of slot 15, about 15 levels |
| CRC advanced one slot ahead, event check at the header | 374 to 386 | 126.5 to 132.6 | hold failures on seeds 2 to 4, clock skew up to 1.2 ns |
| DCCA on the forwarded clock | - | - | `Assertion failure: it->second.pip != PipId()` in router1, router2 `Failed to route arc 0.0 of net 'rx_clk'` |
| Forwarded clock as a port (ee2a7d5, 07db65c) | 354.74 to 445.43 | 121.14 to 136.20 | passes on all four seeds |

The FIFO first computed its full flag combinationally, and then from the next
write pointer. Both put three or four gates between flops at 240 MHz. The flag
now comes from a count taken in two halves over two cycles, which misses up to
four writes, so it is raised at five counted words of eight. The link writes
one word every fourth rx cycle (60 MHz) and the core takes one in every cycle
at 80 MHz, so the FIFO does not fill in operation.

With the whole link free to move, the placer pulled the capture flops and the
FIFO towards the core logic in the middle of the die. The region next to bank 7
and a flop next to each pin brought the IOLOGIC-to-flop routes from 2.8 ns down
to under 1 ns. The region then crowded the core paths, and the CRC check of
slot 15 together with the lock update was the longest. We now keep the CRC
register one slot ahead (the state term is applied when a slot is taken, so
slot 15 needs one XOR and a compare), and the event number check is made when
the header arrives.

Out of context, nextpnr routed a clock coming from a pin buffer on fabric
wires (no DCCA was used, 0 of 56), which gave hold failures of 0.23 ns between
neighbouring flops. An explicit DCCA crashed the router. The forwarded clock is
therefore a port of the harness, like the core clock, and both are treated as
ideal. The real path from the PCLKT pin through its primary clock is not
modelled by these runs.

### Not checked here

- The clock tree of the forwarded clock, as above. It must be checked in the
  full design, where the pin reaches a primary clock.
- The input timing of the data pairs at the IDDRX1F (DELAYF tap and data eye).
  nextpnr does not time the pins out of context.
- The FIFO words cross from the LUT RAM written on rx_clk to the read mux on the
  core clock. nextpnr reports only the pointer crossings, and the words are
  read two synchronizer cycles after their pointer moves.

## Training and CRC paths after the release run

The harness no longer elaborated at 7db9e2e, since the link had taken the
timeline word (`tl_next`) in place of `tl_event` and `tl_phase` and had gained
`next_start` and `next_status`. Its ports now follow the link.

The next tier of the release run (11.5 ns, seeds 1 and 3) had four link
paths: `target[0]` into the `tap[2]` reload (LSR), `tap[0]` into `restart`,
`retrain_last` into the `target` enables and `in_frame` into `crc_advanced`.
Two changes were tried. `apart` was made an equality compare instead of the
low bits of the distance, to keep the carry chain off the reload and restart
paths, and the header's CRC advance was taken one slot stage ahead so that
`in_frame` only picked between two advanced values. The rx unit bench passed
(109 checks), but the link got slower out of context and the LUT levels into
`crc_advanced` (9) and the taps (7 to 9) did not come down, so both were
taken back out.

| RTL | Seed 1 core | Seed 2 core | Seed 1 rx_clk | Seed 2 rx_clk |
|---|---|---|---|---|
| 7db9e2e, harness fixed | 118.98 MHz | 117.07 MHz | 390.32 MHz | 358.81 MHz |
| equality compare, both CRC terms ahead | 99.02 MHz | 102.39 MHz | 375.38 MHz | 395.26 MHz |
| equality compare, header CRC ahead | 113.64 MHz | 111.42 MHz | 401.45 MHz | 350.02 MHz |

With both CRC terms ahead, synthesis shared the new data term with
`slot_crc_term` into a chain of ten LUTs from `slot_b`. The training paths of
the list are therefore still open. They pass at 12.5 ns in the release run.

## Mover compare for the full-size miss of run 101 (2eb16e3)

Run 101 seed 1 (`runs/pnr_full.md`, seventeenth round) missed the core clock
by 0.50 ns on receive link 1's training movers: from a tap flop through the
subtraction's carry chain (two CCU2C cells), the zero test of its low bits
and seven more LUTs to the taps' reload (LSR). `apart` is now an equality
compare of target and tap and `below` a less-than, the same function; the
mover decision no longer waits for the carry chain. This is the change that
the training round above tried together with a CRC change; alone it does not
slow the link.

`make ooc UNIT=rx_link`, seeds 1 and 2 against 106 MHz (core) and 320 MHz
(rx_clk):

| RTL | Seed 1 core | Seed 2 core | Seed 1 rx_clk | Seed 2 rx_clk | LUT4 |
|---|---|---|---|---|---|
| 7e0e86a | 115.35 MHz | 115.18 MHz | 376.08 MHz | 344.35 MHz | 1,466 |
| 2eb16e3 | 119.15 MHz | 121.92 MHz | 401.28 MHz | 353.23 MHz | 1,487 |

At 2eb16e3 the worst core path of seed 1 is still `tap[2]` into its own
reload, now eight LUTs and no carry cell (8.39 ns with its routes); at
7e0e86a both seeds' worst paths ran from the training state into the link's
`expected` register (8.67 and 8.68 ns). A `keep` on `apart` and `at_end`,
tried to hold the compare apart from the decision, gave nine LUTs on that
path (120.67 and 126.37 MHz) and was not kept. The compare costs 21 LUT4 a
link. `tb/unit/rx/run.sh` passes at 2eb16e3 (109 checks).
