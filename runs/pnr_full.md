# Full-size place and route

We synthesized the whole design and placed and routed it at full size on the
LFE5U-85F, speed grade 7, CABGA554, with the pins of `constraints/l1tt.lpf`,
every clock constrained from the LPF and the PLL settings, and no allow-fail
or allow-unconstrained option. Tools were yosys 0.69 and nextpnr-ecp5 0.11.
The runs below were made by hand with the commands that `make synth` and
`make pnr` hold, into folders of their own:

```
yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -f flow/rtl_files.f --top l1tt_top" \
      -p "synth_ecp5 -nowidelut -top l1tt_top -json l1tt.json" -p "tee -o stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/l1tt.lpf --json l1tt.json \
  --placer static --seed 1 --report report.json --textcfg l1tt.config -q --log pnr.log
```

Placement completed in every run from the third on. Routing was still going
when the session had to end, so no run has a routed Fmax, hold figure,
routed crossing delay or bitstream. What follows is what the runs did show.

## Runs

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

## Utilization at run 5 (f461662, seed 1)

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

## Timing after placement (run 5)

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

![Placement, run 5, seed 1](pnr_full_placement.png)

The picture (`scripts/placement_png.py` from the placement SVG, one pixel per
half tile, darker where more bels are used) shows the design spread evenly
over the whole die, with the EBR and DSP rows as the lighter lines.

## Routing

Run 5 began routing 333,743 arcs. After 1,100 s 203,593 were left, and after
3,109 s 143,820, the rate having fallen from about 200 arcs a second in the
first minutes to about 30. Run 3, seed 1, had 125,640 arcs left after 4,864 s
of routing. Both were stopped so that the session could end with its checks
run, and neither would have finished in the time left.

## Cause and fix

The receive links 0 to 2 sit on the left banks and their capture registers
run at 240 MHz. Out of context they met 381 MHz only once they were held in a
region next to bank 7. In the full design nothing holds them there, and the
placer, pulled by the 24 crossbar ports across the die, puts the capture logic
far from its IOLOGIC, which is the 86 to 93 MHz of rx0 to rx2. The core
estimate of about 40 MHz and the slow routing come from the same cause at a
fill of 81%: the broadcast of six taggers to 24 ports, the engine outputs to
two mergers and the counter increments all cross the die with no floorplan.

The next run needs, in this order:

1. a floorplan in a pre-pack script: each receive link's capture and FIFO in a
   region beside its bank, four engine slices in each DSP row with their
   ports, the mergers and transmitters beside bank 3, as the plan's floorplan
   section lays out;
2. less logic in the engine slices, mainly the crossbar queues, since a fill
   of 81% leaves the router little room;
3. the divider-phase toggle placed next to the transmit logic, since its
   estimate of 3.02 ns is over its 2.08 ns budget.

## Not checked

No routed timing, hold, routed crossing delays or bitstream exist for this
design. The four-seed release run was not made. The crossing check and the
summary script were not run on a routed log.
