# Receive link and tagger out of context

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

## Results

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

## Failed attempts and their fixes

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

## Not checked here

- The clock tree of the forwarded clock, as above. It must be checked in the
  full design, where the pin reaches a primary clock.
- The input timing of the data pairs at the IDDRX1F (DELAYF tap and data eye).
  nextpnr does not time the pins out of context.
- The FIFO words cross from the LUT RAM written on rx_clk to the read mux on the
  core clock. nextpnr reports only the pointer crossings, and the words are
  read two synchronizer cycles after their pointer moves.
