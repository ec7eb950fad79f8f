# Spy out of context

We synthesized and placed the spy alone: `spy_core` with its capture buffer,
`spy_hram` with the pins and the strobe capture, in the harness
`rtl/spy/ooc/spy_ooc.sv`, which puts the HyperRAM pins on their bank 0 sites so
that the DELAYF and ODDRX1F can be placed. The core clock is constrained to
106 MHz and the hram, hram90 and RWDS clocks to 133 MHz, a third over 80 and
100 MHz (`constraints/ooc/spy.sdc`). The script is `rtl/spy/ooc/ooc.sh`:

```
yosys -p "read_slang ... -f flow/rtl_files.f rtl/spy/ooc/spy_ooc.sv --top spy_ooc" -p "synth_ecp5 -nowidelut ..."
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1 --threads 1 --sdc constraints/ooc/spy.sdc
```

## First run and fix

The first run, at 08b0100, met the core clock but not hram:

```
Info: Max frequency for clock 'hram_clk': 112.76 MHz (FAIL at 133.33 MHz)
```

The path ran from the burst beat counter through the compare that marks a data
beat, the gearbox fill and the chunk queue pop into the gearbox register. We
registered the data-beat flag and the choice between gearbox and trailer words
one cycle ahead. The second run then failed at 128.90 MHz on the capture buffer
read, 5.05 ns of block RAM clock to output followed by the six-way block
select. The buffer now has a register on its output, and the chunk pipeline
takes one more cycle (the queue of four chunks still covers it, since a chunk
lasts at least two words).

| Run | Commit | core (106 MHz) | hram (133 MHz) | rwds (133 MHz) |
|---|---|---|---|---|
| 1 | 08b0100 | 125.61 MHz | 112.76 MHz, fail | 178.70 MHz |
| 2 | 8933ca2 | - | 128.90 MHz, fail | - |
| 3 | 7e41bbe | 132.19 MHz | 140.96 MHz | 187.06 MHz |

## Size at 7e41bbe

| Figure | yosys | nextpnr | Estimate |
|---|---|---|---|
| LUT4 | 2,105 (and 139 CCU2C) | 2,407 | 1,740 in the specification, 2,500 in the requirements |
| flip-flops | 1,669 | 1,669 | - |
| EBR | 6 | 6 | 6 in the specification, 8 in the requirements |
| IOLOGIC | - | 11 SIOLOGIC (8 DELAYF, CS#, CK, CK#) | - |

The unit is within the requirements' 2,500 LUTs and 8 block RAMs, and 38%
over the specification's own count. The DQ ODDRX1F share the DQ pins' IOLOGIC
with the DELAYF and are not listed separately by nextpnr.

Crossings in the routed log of run 3, all within the budgets of
`constraints/crossings.tsv`:

```
Info: Max delay posedge core_clk -> posedge hram_clk  : 1.31 ns
Info: Max delay posedge hram_clk -> posedge core_clk  : 4.06 ns
Info: Max delay posedge hram_clk -> posedge rwds_in   : 2.56 ns
Info: Max delay posedge hram_clk -> negedge rwds_in   : 1.79 ns
Info: Max delay negedge hram_clk -> posedge hram_clk90: 2.19 ns
Info: Max delay posedge rwds_in  -> posedge hram_clk  : 1.06 ns
```

## Not checked

Only seed 1 was run. Out of context the RWDS strobe comes from its pin buffer
on fabric wires, not from PCLKT0_0 through the primary clock tree as in the
full design, so the rwds figure is not the full design's. The full design with
the spy was not synthesized or placed.

## HyperRAM PLL site

The `BEL` attribute is now on the PLL instance in `l1tt_clocks.sv`. We
synthesized the small clocking test design `tests/cases/hram_clocking` (its
`direct` variant, no `setattr`) and placed and routed it with the test LPF,
seed 1, with `tests/cases/hram_clocking/delays.py` after routing:

```
cell EHXPLLL u_clocks.u_core_pll X124/Y94/EHXPLL_LR
cell EHXPLLL u_clocks.u_hram_pll X1/Y4/EHXPLL_UL
```

## Record CRC one beat behind

The routed ten-engine run 71 (`runs/pnr_full.md`) missed the hram clock at
73.08 MHz on the write path, where the word index picked `word_out` and the
CRC was folded over it in the same cycle. Out of context the spy had met
133 MHz with it, because the unit sat in a few tiles. Since 8f5e5f8 the CRC
is folded one beat behind from a copy of the word sent, and word 318 (zero)
goes in with word 317, so the CRC is a complete register when word 319
leaves. `rtl/spy/ooc/ooc.sh`, before (31bd049) and after (8f5e5f8):

| Seed | Commit | core (106 MHz) | hram (133 MHz) | rwds (133 MHz) | Result |
|---|---|---|---|---|---|
| 1 | 31bd049 | 132.19 | 140.96 | 187.06 | pass |
| 2 | 31bd049 | 132.24 | 144.80 | 195.54 | pass |
| 1 | 8f5e5f8 | 120.26 | 144.38 | 179.15 | four hold violations on rwds_in, failed |
| 2 | 8f5e5f8 | 134.63 | 148.04 | 200.40 | pass |

The worst hram paths of the four runs are the main sequence and the
gearbox, not the CRC (`command` clock enable from the committed-count
synchronizer, 6 LUTs, for seed 1 before, and `word_index` into `dq_fall`
through `word_out`, 7 LUTs, for seed 1 after). The hold violations of seed 1
after are on the strobe FIFO, from `write_bin` into the LUT RAM write
address with 0.74 ns of skew on `rwds_in`:

```
Info:   clk-skew -0.74 -0.74 Net rwds_in (58,3) -> (57,3)
Info:       hold -0.31 -0.15 Source u_hram.u_io.words.0.1$DPRAM_COMB3.WAD0
```

Out of context `rwds_in` runs on fabric wires from its pin, and the routed
ten-engine run 73, where it takes the primary clock tree, shows no hold
violation. It is not fixed here. In run 73 the hram clock reached 83.47 MHz,
still short of 100 MHz, on the main sequence path described in
`runs/pnr_full.md`.
