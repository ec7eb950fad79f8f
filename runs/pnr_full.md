# Full-size place and route

We synthesized the whole design and placed and routed it at full size on the
LFE5U-85F, speed grade 7, CABGA554, with the pins of `constraints/l1tt.lpf`,
every clock constrained from the LPF and the PLL settings, and no allow-fail
or allow-unconstrained option. Tools were yosys 0.69 and nextpnr-ecp5 0.11.1.
The runs below were made outside make, with the commands that `make synth`
and `make pnr` hold, into folders of their own:

```
yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -f flow/rtl_files.f --top l1tt_top" \
      -p "script flow/keep_units.ys" \
      -p "synth_ecp5 -nowidelut -top l1tt_top -json l1tt.json" -p "tee -o stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/l1tt.lpf --json l1tt.json \
  --placer static --router router2 --threads 3 --seed 1 --report report.json --textcfg l1tt.config --log pnr.log
```

Runs 1 to 5 used router1. Runs 1 to 12 were synthesized without
`keep_units.ys`, which runs 13 and 14 used before it was committed with
50adaf8.
Placement completed in most runs, but no run of the full design has finished
routing, so there is no routed Fmax, hold figure, routed crossing delay or
bitstream of it. A reduced design with eight engines (run 12) did route, and
its path report found the causes that the second round fixed.

## First round: router1

| Run | Commit | What changed before it | Synthesis | COMB sites | Result |
|---|---|---|---|---|---|
| 1 | 0f1f92a | first whole design | 1,539 s, ABC9 without its `&mfs` step | 103,371 (123%) | does not fit, stopped |
| 2 | 4f32560 | counters moved into block RAM | 1,420 s | 95,438 (114%) | does not fit, stopped in placement |
| 3 | 8cd952c | engine slice cut from 6,399 to 4,130 COMB sites | 1,097 s | 67,958 (81%) | placed (SA 2,002 s seed 1, 1,798 s seed 2), routing unfinished |
| 5 | f461662 | reference-edge timeline, engine arbiter timing | 1,111 s | 68,058 (81%) | placed (SA 1,761 s), routing unfinished |

Run 4 (c08ab1e) was stopped because run 5 held the same engine and newer RTL.

The first full synthesis with the default script ran for over 40 minutes in
ABC9's `&mfs` step on a 273,000-gate netlist and was stopped. Its cause was a
752-step CRC chain in the merger, folded since at elaboration, after which the
default script finishes. Run 1 used a script without `&mfs` to get a first
figure, which also let wide LUTs through (4,552 PFUMX), so its count is not
comparable with the later ones.

### Utilization at run 5 (f461662, seed 1)

```
Info: 	              DP16KD:     110/    208    52%
Info: 	          MULT18X18D:      96/    156    61%
Info: 	             EHXPLLL:       2/      4    50%
Info: 	             IOLOGIC:      28/    224    12%
Info: 	             CLKDIVF:       1/      4    25%
Info: 	           ECLKSYNCB:       1/     10    10%
Info: 	          TRELLIS_FF:   55896/  83640    66%
Info: 	        TRELLIS_COMB:   68058/  83640    81%
Info: 	        TRELLIS_RAMW:    2160/  10455    20%
```

| Resource | Used | Requirements' estimate |
|---|---|---|
| LUT (COMB sites) | 68,058 | 52,600 |
| FF | 55,896 | not given |
| EBR | 110 | 110 |
| MULT18 | 96 | 96 |

Synthesis at f461662 gives 43,183 LUT4, 4,353 CCU2C (two COMB sites each) and
2,160 TRELLIS_DPR16X4. nextpnr counts about six COMB sites for every
DPR16X4, four LUTs in RAM mode and the write slice beside them, so the LUT RAM
alone takes about 13,000 sites. Most of it is the six queues of each of the 24
crossbar ports.

### Timing after placement (run 5)

These are the placer's estimates, before routing:

```
Info: Max frequency for clock                 '$glbnet$tx_sclk': 127.13 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock '$glbnet$rx_clk[5]$TRELLIS_IO_IN': 249.69 MHz (PASS at 240.04 MHz)
Info: Max frequency for clock '$glbnet$rx_clk[4]$TRELLIS_IO_IN': 123.03 MHz (FAIL at 240.04 MHz)
Info: Max frequency for clock '$glbnet$rx_clk[3]$TRELLIS_IO_IN': 177.21 MHz (FAIL at 240.04 MHz)
Info: Max frequency for clock '$glbnet$rx_clk[2]$TRELLIS_IO_IN': 93.34 MHz (FAIL at 240.04 MHz)
Info: Max frequency for clock '$glbnet$rx_clk[1]$TRELLIS_IO_IN': 85.94 MHz (FAIL at 240.04 MHz)
Info: Max frequency for clock '$glbnet$rx_clk[0]$TRELLIS_IO_IN': 90.35 MHz (FAIL at 240.04 MHz)
Info: Max frequency for clock                          'bx_clk': 1497.01 MHz (PASS at 40.00 MHz)
Info: Max frequency for clock                '$glbnet$core_clk': 40.83 MHz (FAIL at 80.00 MHz)
Info: Max delay negedge $glbnet$core_clk                -> posedge $glbnet$tx_sclk                : 3.02 ns
Info: Max delay posedge bx_clk                          -> negedge $glbnet$core_clk               : 1.60 ns
```

| Clock | Target | Run 3 seed 1 | Run 3 seed 2 | Run 5 seed 1 |
|---|---|---|---|---|
| core | 80 MHz | 36.77 | 40.47 | 40.83 |
| tx | 120 MHz | 131.44 | 129.47 | 127.13 |
| rx0 | 240 MHz | 90.93 | 85.42 | 90.35 |
| rx1 | 240 MHz | 90.93 | 85.94 | 85.94 |
| rx2 | 240 MHz | 91.52 | 90.93 | 93.34 |
| rx3 | 240 MHz | 190.22 | 202.88 | 177.21 |
| rx4 | 240 MHz | 222.07 | 313.77 | 123.03 |
| rx5 | 240 MHz | 279.41 | 294.12 | 249.69 |

The placer prints only these figures. A second placement of the same netlist
and seed with `--no-route --placed-svg` wrote no critical path into its report
either, since nextpnr reports paths only after routing. The causes below are
therefore inferred from the out-of-context runs and the placement picture, not
read from a path report.

A picture of the run 5 placement showed the design spread evenly over the
whole die. It has been replaced by the one of run 20 below.

### Routing of runs 3 and 5

Run 5 began routing 333,743 arcs. After 1,100 s 203,593 were left, and after
3,109 s 143,820, the rate having fallen from about 200 arcs a second in the
first minutes to about 30. Run 3, seed 1, had 125,640 arcs left after 4,864 s
of routing. Both were stopped so that the session could end with its checks
run, and neither would have finished in the time left.

### Cause and plan after the first round

The receive links 0 to 2 sit on the left banks and their capture registers
run at 240 MHz. Out of context they met 381 MHz only once they were held in a
region next to bank 7. In the full design nothing holds them there, and the
placer, pulled by the 24 crossbar ports across the die, puts the capture logic
far from its IOLOGIC, which is the 86 to 93 MHz of rx0 to rx2. The core
estimate of about 40 MHz and the slow routing come from the same cause at a
fill of 81%: the broadcast of six taggers to 24 ports, the engine outputs to
two mergers and the counter increments all cross the die with no floorplan.

The plan for the second round was, in this order:

1. a floorplan in a pre-pack script: each receive link's capture and FIFO in a
   region beside its bank, four engine slices in each DSP row with their
   ports, the mergers and transmitters beside bank 3, as the plan's floorplan
   section lays out;
2. less logic in the engine slices, mainly the crossbar queues, since a fill
   of 81% leaves the router little room;
3. the divider-phase toggle placed next to the transmit logic, since its
   estimate of 3.02 ns is over its 2.08 ns budget.

## Second round: router2, merged nets and floorplan attempts

From run 6 on, every run uses router2 (`--router router2`), since router1 had
125,640 of 333,743 arcs left after 4,864 s in run 3. Netlists were made with
the synthesis command above, from the commit named, into folders of their
own. Placement and routing used `--placer static --router router2 --seed 1`
unless the table says otherwise.

| Run | Netlist | Placer, floorplan | Result |
|---|---|---|---|
| 6 | f461662, as run 5 | static, none, 4 threads | placed as run 5. Router2 overuse 129,005, 80,932, 59,831, 49,563, 44,572, 42,708, 42,583 and 45,069 wires in iterations 1 to 8 (about 55 min), stopped |
| 7 | f461662 | static, regions for the capture logic and tx | strict legalisation had not finished after 16 min, stopped |
| 8 | a9b0945 | HeAP, same regions | `Unable to find legal placement for cell '$nextpnr_CCU2C_525$CCU2_COMB0'`, a carry feed-in cell the packer adds outside the region of its chain |
| 9 | a9b0945 | static, regions holding whole carry chains | strict legalisation had not finished after 9 min, stopped |
| 10 | a9b0945 | HeAP, regions holding whole carry chains | `Unable to find legal placement for cell 'u_core.g_link[4].u_link.capture.capture_bits_TRELLIS_FF_Q_5'` |
| 11 | a9b0945 | HeAP, none | `Unable to find legal placement for cell 'u_core.g_engine[3].u_engine.inc_pairs_truncated_TRELLIS_FF_Q_4'` |
| 12 | 8 engines (below) | static, none, 3 threads | routed in 2,654 s (router2 1,057 s). Core 56.22 MHz, rx0 to rx2 118.78 to 142.13 MHz, tx 113.51 MHz, rx3 to rx5 met |
| 13 | 469ef1e and per-engine timing registers | static, reset synchronizers pinned in slices A to C | stopped during annealing to free cores |
| 14 | run 13 and `no_rw_check` | static, reset synchronizers pinned in slices A to C | `Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)` in the annealer after 955 s |
| 15 | 50adaf8 | static, synchronizers pinned in slices D | the same assertion after 755 s |
| 16 | 18393ed | static with `--parallel-refine`, synchronizers pinned in slices D | the same assertion after 627 s |
| 17 | 18393ed | HeAP with `--placer-heap-cell-placement-timeout 0`, none | sixth spreading iteration took 438 s, stopped |
| 18 | 18393ed | HeAP without time-out, regions | still in the analytical placer after 15 min, stopped |
| 19 | 18393ed | static, none, 3 threads | placed at 75% of the COMB sites; router2 stalled near 25,600 overused wires, stopped after 11 iterations |
| 20 | 18393ed | as run 19, with the router2 heat map and placement SVG | same placement and iterations as run 19, stopped after its third iteration |

Run 12 is a reduced design (`-G ENGINES=8`, 47,198 COMB sites, 56%),
synthesized from the working tree between 469ef1e and a4d839e while the
counter widths were being changed, so it matches no commit. It was made only
to get a routed path report in the time a full run takes to place, and its
figures are not results of the design.

### What run 12 showed

Its failing clocks (core, rx0 to rx2, tx) had three causes that the full
design shares:

```
Info:   clk-to-q  0.46  0.46 Source u_core.g_engine[6].u_engine.g_calc[1].u_calc.invdr_mem.0.0_DOB2_TRELLIS_FF_Q_1.Q
Info:    routing  13.55  14.01 Net u_core.g_engine[0].u_engine.window_mem.0.0_DOB2[0] (43,59) -> (27,74)
Info:                          Sink u_core.g_engine[7].u_engine.window_out_LUT4_Z_2.B
...
Info: 0.67 ns logic, 17.12 ns routing

Info:   clk-to-q  0.46  0.46 Source u_resets.g_rx[1].u_rx.rst_TRELLIS_FF_Q.Q
Info:    routing  7.86  8.32 Net rx_rst[1] (116,39) -> (0,38)
Info:                          Sink rx_data[3]$tr_io$IOL.LSR

Info:   clk-to-q  5.05  5.05 Source u_core.u_merger_1.frames.0.0.DOB7
...
Info: 6.09 ns logic, 2.72 ns routing
```

1. **Merged registers across engines.** yosys merges flops with the same
   inputs, and every engine derives its schedule from the same window start
   and event bank. At f461662 one flop (`tests_load`) drove 6,540 clock
   enables in all twelve engines, and the collision logic that yosys puts
   around a block RAM whose read and write ports may meet held copies of the
   table write data that were merged the same way. The core path above is one
   of those copies, crossing from engine 6 to engine 7 through 13.55 ns of
   routing. Fix: `flow/keep_units.ys` puts a keep on the per-engine timing
   flops (start delay line, port window counter, calculator bank line), and
   the table and copy RAMs, whose ports never meet on one address, carry
   `no_rw_check`. Together with the narrower counters of a4d839e this took the
   netlist from 43,160 to 39,036 LUT4 and from 55,902 to 52,847 FF
   (a9b0945 to 18393ed).
2. **Receive reset far from its link.** The synchronizer of link 1 sat at
   x = 116 and reset the IOLOGIC at x = 0. The capture logic of link 1 was
   spread from x = 13 to x = 121 (median 80), pulled towards the taggers and
   the host. Placing the link by its bank is the fix, and it is the one that
   did not work in nextpnr 0.11, see below.
3. **Transmit data stage.** The frame RAM has no output register (5.05 ns
   clock to out), and five LUT levels followed it. Since 50adaf8 the stage
   decides everything but the RAM word one cycle earlier, and two levels
   remain.

### Floorplan attempts

The plan's floorplan (receive links by their banks, four engines per DSP row,
mergers and transmitters by bank 3) could not be applied. With
`ctx.createRectangularRegion` and `ctx.constrainCellToRegion` in a pre-place
script, the static placer's strict legalisation did not finish (runs 7
and 9), and HeAP failed to legalise or slowed to minutes an iteration
(runs 8, 10, 17, 18). Pinning single flops with a `BEL` attribute made the
annealer stop on an assertion in three runs (14 to 16), in the A to C slices
and in the D slices alike. The full runs are therefore made without a
floorplan (`make pnr`), and the receive links are placed wherever the placer
puts them.

## Run 19 (18393ed, seed 1)

Run 19 is the current design with every fix above and no floorplan. It
placed in about 34 minutes:

```
Info: 	              DP16KD:     110/    208    52%
Info: 	          MULT18X18D:      96/    156    61%
Info: 	             EHXPLLL:       2/      4    50%
Info: 	             IOLOGIC:      28/    224    12%
Info: 	          TRELLIS_FF:   52847/  83640    63%
Info: 	        TRELLIS_COMB:   63121/  83640    75%
Info: 	        TRELLIS_RAMW:    2160/  10455    20%
```

| Resource | Run 5 (f461662) | Run 19 (18393ed) | Requirements' estimate |
|---|---|---|---|
| LUT (COMB sites) | 68,058 | 63,121 | 52,600 |
| FF | 55,896 | 52,847 | not given |
| EBR | 110 | 110 | 110 |
| MULT18 | 96 | 96 | 96 |

The placer's estimates, before routing, against run 5:

| Clock | Target | Run 5 | Run 19 |
|---|---|---|---|
| core | 80 MHz | 40.83 | 41.56 |
| tx | 120 MHz | 127.13 | 104.22 |
| rx0 | 240 MHz | 90.35 | 93.34 |
| rx1 | 240 MHz | 85.94 | 97.21 |
| rx2 | 240 MHz | 93.34 | 93.34 |
| rx3 | 240 MHz | 177.21 | 205.85 |
| rx4 | 240 MHz | 123.03 | 208.90 |
| rx5 | 240 MHz | 249.69 | 161.11 |

```
Info: Max delay negedge $glbnet$core_clk                -> posedge $glbnet$tx_sclk                : 2.87 ns
Info: Max delay posedge $glbnet$core_clk                -> posedge $glbnet$tx_sclk                : 1.74 ns
Info: Max delay posedge $glbnet$rx_clk[2]$TRELLIS_IO_IN -> posedge $glbnet$core_clk               : 4.01 ns
```

![Placement, run 20, the same as run 19](pnr_full_placement.png)

The picture (`scripts/placement_png.py --shrink 25` from the placement SVG of
run 20, one pixel per half tile, darker where more bels are used) shows the
design spread evenly over the die, with the EBR and DSP rows as the lighter
lines and no part of the die left free.

In run 12 the estimate of the core clock was 50.13 MHz and the routed figure
56.22 MHz, so these estimates run about a tenth low. Even so the core stays
near 41 MHz after the merged nets were split, so another long path remains
that only a routed report of the full design will name.

Router2 reduced the overused wires more slowly with each iteration:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Overused wires | 114,458 | 67,734 | 46,007 | 35,458 | 29,844 | 27,169 | 25,600 | 25,574 | 25,849 | 27,319 | 28,878 |

Routing began about 34 minutes after the start and was stopped after eleven
iterations (about 75 minutes), with the count rising again, so that the
session could end with its records made.

## Cause and next steps

The fill is lower than in run 5 (75% against 81%), and the first router2
iterations now clear more (46,007 overused wires after three against 59,831),
but from the seventh iteration on the count stops falling, as it did in
run 6, so the router does not converge. The reduced design of run 12 (56%)
converged in 47 iterations.

Run 20 repeated run 19 with `--router2-heatmap` and `--placed-svg`. Its
placement and its first iterations were identical to those of run 19. The
heat map of its second iteration (the figures below are sums over its CSV
files, which no project script reads) shows the congestion spread over the
whole die. No block of 16 by 12 tiles holds more than 2.9% of it, and the
middle rows (y 36 to 72) hold somewhat more than the edges. By wire type most
of it is on the slice input wires and the length-2 wires (V02, H02). By net,
30% is in the pair finder and seed logic of the engines, 17% in the
calculators, 21% in the two crossbar ports of each engine, 8% in the receive
links and 7% in the counter bank. That points at the local density of the
placement rather than at one long bus. Only the second iteration was looked
at, not the stalled state after the seventh.

The next round needs, in this order:

1. a placement with room around the slices, either from HeAP with a lower
   density target (`--placer-heap-beta`) once its legaliser copes with the
   control sets at this fill, or from less logic;
2. a floorplan that nextpnr can place, or a placer that honours one, so that
   the receive links sit by their banks and the engines by their DSP rows;
3. less logic, first the LUT RAM of the crossbar. A link brings at most
   one stub every other core cycle, so if a tagger also sends at most one
   copy to a port every other cycle (not yet checked against the
   specification), two taggers could share one queue RAM. That would halve
   the queue RAM of every port but change the cycle schedule that the model
   follows;
4. a routed path report of the full design, which names the path behind the
   core estimate of about 41 MHz.

## Not checked

No full-size run has finished routing, so there is no routed Fmax, hold
figure, routed crossing delay or bitstream of the full design. The crossing
check and the summary script were not run on a routed log of the full design.
The crossing check was run on the routed log of run 12, where it flagged
negedge core to tx at 2.15 ns against 2.08 ns and core to hram as missing from
the log. The four-seed release run was not made.
