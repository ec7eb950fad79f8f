# Synthesis of the whole design, by unit

We synthesized `l1tt_top` with every unit in (receive links, timeline, taggers,
engine slices, host, and the top-level blocks) with yosys 0.69 and its built-in
`read_slang`, at commit 12cafd0, twelve engines, default tables. The flat run
gives the device totals. A second run keeps one module per instance so that
`stat` can be read per unit before flattening.

## Commands

From the repository root, with the file list of `flow/rtl_files.f` copied to
`build/top/files.f`:

```
yosys -q -l build/top/synth_flat.log \
  -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -f build/top/files.f --top l1tt_top" \
  -p "synth_ecp5 -nowidelut -top l1tt_top -json build/top/l1tt.json" \
  -p "tee -q -o build/top/stat_flat.txt stat"

yosys -q -l build/top/synth_hier.log \
  -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -f build/top/files.f --top l1tt_top --best-effort-hierarchy" \
  -p "synth_ecp5 -nowidelut -noflatten -top l1tt_top" \
  -p "tee -q -o build/top/stat_hier.txt stat"
```

The flat run took 1,586 s and 2.3 GB, the hierarchical one 1,061 s. The unit
table below sums the local counts of `stat_hier.txt` over the instances of each
unit. The flat run was repeated at commit 1d2f014, which keeps the HyperRAM
PLL, and its netlist was packed, not placed, against the project constraints:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/top/l1tt.json \
  --lpf constraints/l1tt.lpf --pack-only --threads 1 --log build/top/pnr/pack.log
```

## Device totals (flat)

| Resource | Used | LFE5U-85F | Share |
|---|---|---|---|
| LUT4 | 57,611 | 83,640 | 69% |
| CCU2C | 7,521 | | 2 LUTs each |
| TRELLIS_DPR16X4 | 4,044 | | LUT RAM |
| TRELLIS_FF | 65,480 | 83,640 | 78% |
| DP16KD | 82 | 208 | 39% |
| MULT18X18D | 96 | 156 | 62% |

The LUT4 count alone understates the fill. After packing, nextpnr counts the
LUTs, carry halves and LUT RAM together, and the design does not fit:

```
Info: 	          TRELLIS_FF:   65479/  83640    78%
Info: 	        TRELLIS_COMB:  100655/  83640   120%
Info: 	        TRELLIS_RAMW:    4044/  10455    38%
```

The 4,044 DPR16X4 of the crossbar queues and the engines' inner copy stores
account for about 28,000 of those cells (100,655 less 57,568 LUT4 and twice
7,542 CCU2C). The same pack places both PLLs (core at EHXPLL_LR, HyperRAM at
EHXPLL_UR), the CLKDIVF and ECLKSYNCB of the transmitter, and the 18 input
and 10 output IOLOGIC, with the two DELAYG folded into the forwarded-clock
outputs.

At 1d2f014 the flat counts are LUT4 57,568, CCU2C 7,542, TRELLIS_FF 65,479,
DPR16X4 4,044, DP16KD 82, MULT18X18D 96 and two EHXPLLL.

I/O primitives: 18 DELAYF and 18 IDDRX1F on the inputs, 10 ODDRX2F and
2 DELAYG on the outputs, one ECLKSYNCB and one CLKDIVF. This run shows one
EHXPLLL because the HyperRAM PLL drives only the constant idle pins and was
removed. Commit 1d2f014 keeps it.

## By unit (hierarchical)

Without flattening no unit sees that its neighbours tie some inputs to
constants, so the totals are higher than the flat ones, mostly in the host,
whose unused counter slots are removed only in the flat run.

| Unit | LUT4 | TRELLIS_FF | DP16KD | MULT18X18D | TRELLIS_DPR16X4 | CCU2C |
|---|---|---|---|---|---|---|
| rx_link x6 | 5,190 | 4,608 | 6 | 0 | 132 | 228 |
| timeline | 174 | 37 | 0 | 0 | 0 | 24 |
| tagger x6 | 408 | 1,380 | 12 | 0 | 0 | 0 |
| broadcast tree | 0 | 1,320 | 0 | 0 | 0 | 0 |
| crossbar ports x24 (in engine_slice) | 10,080 | 4,464 | 0 | 0 | 1,584 | 528 |
| seed engines x12 (rest of engine_slice) | 33,838 | 39,611 | 60 | 96 | 2,472 | 3,036 |
| merger x2 | 2,031 | 676 | 4 | 0 | 0 | 68 |
| transmit (phase check, 2 links) | 245 | 490 | 0 | 0 | 0 | 9 |
| host (SPI, registers, counters) | 11,499 | 28,721 | 0 | 0 | 0 | 6,434 |
| resets, clocks, core glue | 145 | 186 | 0 | 0 | 0 | 6 |
| total | 63,610 | 81,493 | 82 | 96 | 4,188 | 10,333 |

The broadcast tree holds a shared stage of 402 flip-flops and three row stages
of 306 each. The frame buffer of each merger takes two DP16KD.

## Merger and broadcast fixes

The first full run stalled in ABC9 on the merger. The idle-frame header CRC
was written as the bit loop over 752 bits, which reaches the mapper as an
XOR chain of that depth. It ran for more than 30 minutes on that module alone
and was stopped. The CRC is affine in the event number, so it is now folded
at elaboration into a base value and twelve terms, checked equal to the loop
for all 4,096 event numbers in Icarus. The event-mod-G divider of the merge
pointer was also taken off the build path and runs one restoring step per
cycle from phase 0.

| Merger out of context (`synth_ecp5`, GROUP 6) | Before | After |
|---|---|---|
| synthesis time | over 30 min, stopped in ABC9 | 14 s |
| LUT4 | not reached | 1,225 |

`read_slang` flattens the design itself, so the `keep_hierarchy` on the
broadcast row module was lost and `opt_merge` folded the three row stages into
one. A `keep` on the row register block holds them. A small test showed
4 flip-flops without it and 8 with it for two rows of 4 bits.

## Not checked

Placement, routing and timing were not run on this netlist, and cannot be
until the LUT fill comes down. The HyperRAM domain has no register left
after synthesis, so a routed report will give it no Fmax until the controller
exists.
