# l1tt_host out of context

The host block (SPI target, register bus, global and link registers, table
write bus, commit and 256 snapshot counters) was synthesized, placed and routed
on its own with `tb/unit/host/ooc.sh` at commit f3cbe86:

```
yosys -p "read_slang rtl/common/l1tt_pkg.sv rtl/host/host_spi.sv rtl/host/host_counters.sv rtl/host/l1tt_host.sv --top l1tt_host
          synth_ecp5 -top l1tt_host -json build/host/ooc/l1tt_host.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 106 \
  --threads 2 --json build/host/ooc/l1tt_host.json --report build/host/ooc/report.json
```

Tools were yosys 0.69 and nextpnr-ecp5 0.11, default seed.

## Result

| Commit | Change | LUT4 | FF | Fmax (routed) |
|---|---|---|---|---|
| 1f211d8 | first RTL, saturation mux in every counter | 36,644 (synthesis only) | 26,431 | not placed |
| 9365227 | saturation moved to the read side | 24,618 | 26,431 | 107.19 MHz |
| 4c9d59c | increments, snapshot and reset registered, third read mux stage | 24,485 | 28,709 | routing stopped by hand after 18 min, 61,000 arcs left |
| f3cbe86 | reset taken directly again | 24,401 | 28,708 | 111.50 MHz |

```
Info:     Total LUT4s:     24401/83640    29%
Info:      Total DFFs:     28708/83640    34%
Info: Max frequency for clock 'clk': 111.50 MHz (PASS at 106.00 MHz)
```

LUT4 counts include the two LUTs of every CCU2C (6,434 of them, the 48-bit
adders). Nearly all of the logic is the counter bank. Every one of the 256
counters is live here because `cnt_inc` is a port. In the core only the
counters listed in the interface document are driven (155 of 256) and the rest
have a constant zero increment, which synthesis removes. `counter_prune.sh`
checks that: with every increment tied to zero, 256 counters cost 10 FF and
1 LUT4 more than 16, and one live counter adds 204 FF.

## Causes and fixes

The first synthesis put a 48-bit saturation mux behind every adder. The counter
now runs on past the top and the overflow flag, which is sticky, turns the read
into 2^48-1. The host sees the same values, and 12,000 LUT4 went away.

At 9365227 the routed critical path was the last 16:1 stage of the counter read
mux (9.33 ns, 7.80 ns of it routing), with 1% margin. A third mux stage was
added. Reads now answer four cycles after the request, which is far inside
the 16 dummy SCK of a read.

At 4c9d59c the reset of the counter bank also went through a flop, which then
drove about 28,000 LSR inputs from one site. The router slowed to 146 s per
1,000 arcs and was stopped. That net is the likely cause, since it was the
only new net of that size and the next run, without it, routed in five
minutes. The counters now take `rst` directly and clear their increment
register with it, which keeps the snapshot exact.

The routed critical path at f3cbe86 runs from the registered low read index
across the die into the first mux stage (8.97 ns, 7.66 ns routing):

```
Info:   clk-to-q  0.46  0.46 Source u_counters.low_index_TRELLIS_FF_Q_1.Q
Info:    routing  4.91  5.37 Net u_counters.group_value_..._C0[2] (62,33) -> (26,92)
Info: 1.31 ns logic, 7.66 ns routing
```

## Not covered

In this run `rst`, `tl_phase` and `cnt_inc` are ports without buffers, so the
routing from their drivers in the core is not part of it. `rst` alone reaches
about 28,000 flip-flops of the counter bank and needs a global or a tree of
replicas at the top level. Only one seed was run, and hold was not looked at.

Commit 4f32560 has since moved the counters into block RAM with pre-counters
and a sweep. The figures above are for the flip-flop counters of f3cbe86. The
block RAM version is measured in the next section, with narrow pre-counters.
Three of the faults in `mutants.sh` (0, 1 and 7) name lines of the flip-flop
version and no longer apply.

## Block RAM counters with narrow pre-counters

In the full design the block RAM counter bank (`u_core.u_host.u_counters`)
took 6,588 LUT4, 1,302 CCU2C and 6,276 FF against 3,000 LUTs for the whole
monitoring unit. Every live counter had a 16-bit pre-counter (8 bits of
increment plus 8 bits for the 256 cycles between two sweep visits), a 16-bit
held copy for the snapshot, and both went through the 256:1 sweep mux. Most
increments are one or two bits wide, and synthesis removed only their constant
upper bits, not the pre-counter bits above them.

`host_counters` now takes `INCREMENT_WIDTHS`, four bits per counter. The
pre-counter and held copy of counter k are its width plus 8 bits, which still
hold 256 of its largest increments. A width of 0 leaves the counter without
logic, and it reads zero. `l1tt_core` derives the widths from the producers:

| Counters | Largest increment | Width |
|---|---|---|
| events, and the seven counters of each link | 1 | 1 |
| port copies accepted | 1 | 1 |
| port copies truncated | 6 dropped in the last step plus 6 queues of 8 left, 54 | 6 |
| engine pairs, seeds accepted, seeds truncated | 2, one per calculator | 2 |
| engine pairs truncated, outer copies untested | 31, since a port stores at most 31 copies | 5 |
| merger seeds sent | 11 | 4 |
| merger seeds truncated | 5 engines of 11 seeds, 55 (66 with 13 engines) | 6 (7) |

That gives 155 live counters (164 with 13 engines), and the elaborated core
was checked to carry exactly these widths. Bits above a width are dropped, so a
simulation check in `host_counters` reports every increment that does not fit.
It sits under `ifndef SYNTHESIS`, which read_slang defines, so both the unit
bench and the top-level testbench see it.

### Area

The counter bank was synthesized alone with `synth_ecp5 -nowidelut`, as in the
full design, in a wrapper that gives it the core's 155 live counters with the
increment bits above each width tied to zero. The base row is the RTL of
a9b0945 in the same wrapper, and it comes within 140 LUT4 and 77 FF of the
full-design figures.

| RTL | LUT4 | CCU2C | FF | DP16KD | LUTs with CCU2C halves |
|---|---|---|---|---|---|
| a9b0945, 16-bit pre-counters | 6,728 | 1,302 | 6,199 | 4 | 9,332 |
| increment widths | 4,645 | 938 | 4,360 | 4 | 6,521 |

The bank loses 30% of its LUTs and 30% of its flip-flops, and it is still over
the 3,000 LUTs of the estimate. Most of what is left is the 8 sweep bits that
every live counter carries twice (2,480 FF for 155 counters), the adders of the
pre-counters and the two sweep muxes.

### Place and route

`ooc.sh` now takes the host as the core sets it up: read_slang reads the whole
file list with `--keep-hierarchy` and the `u_host` module becomes the top.
`DEFAULTS=1` gives the old run with all 256 counters at 8 bits, which is
also what `make ooc UNIT=l1tt_host` builds. The run was
made on a9b0945 with the increment widths applied, which is the RTL of the
commit that adds this section.

```
Info:     Total LUT4s:      8398/83640    10%
Info:      Total DFFs:      4916/83640     5%
ERROR: Max frequency for clock 'clk': 85.33 MHz (FAIL at 106.00 MHz)
```

The host misses the 106 MHz target. The critical path runs from the
accumulator RAM through the 49-bit saturating add of the snapshot value into
the write data of the snapshot RAM. The DP16KD output alone takes 4.85 ns,
because the RAM has no output register:

```
Info:   clk-to-q  4.85  4.85 Source u_counters.total.0.0.DOA3
Info:    routing  1.16  6.01 Net u_counters.total.0.0_DOA3[0] (69,46) -> (66,48)
Info:                          Sink u_counters.shown.0.1_DIA10_TRELLIS_FF_Q.DI
Info: 7.65 ns logic, 4.07 ns routing
```

This is stage 2 of the sweep as 4f32560 built it, and the widths do not change
it. A register behind the RAM output, with the rest of stage 2 one cycle later,
should remove it, since the sweep comes back to the same RAM word only after
256 cycles. That was not tried.

### Checks

| Run | Result |
|---|---|
| unit bench, Icarus and Verilator, 8-bit widths | pass, 1919 checks each |
| unit bench, saturation from a preset | pass, 89 checks each |
| unit bench, widths 0 to 8 (`NARROW`), every counter read | pass, 3767 checks each |
| unit bench with `SHORT_COUNTER=12` | fails as it should, see below |
| top-level tests (`tb/run_tests.sh`) | 27 passed, 0 failed |
| top smoke in Icarus, 12 and 13 engines | pass |
| `make lint` | clean |

The unit bench now also checks the clear command, which no bench covered
before. A clear in the same write as a snapshot, with a step of 200 on one
counter in their phase 0 cycle, gives the old value to the snapshot and keeps
the 200 after the clear, and a clear restarts a saturated counter.

`SHORT_COUNTER=12` declares counter 12 one bit narrower than its stimulus. The
main and widths runs fail in both simulators, and the saturation runs pass
because they never drive counter 12:

```
[1850844000] %Error: host_counters.sv:118: Assertion failed in tb_host.u_host.u_counters.g_pre[12]: counter 12: increment 235 does not fit in 7 bits
verilator_main: failed or did not finish, see ...
ERROR: .../rtl/host/host_counters.sv:118: counter 12: increment 249 does not fit in 7 bits
FAIL at cycle 190012: held between snapshots: counter 12 read {0, 0x00000000db8d}, expected {0, 0x00000001ae0d}
icarus_main: failed or did not finish, see ...
```

The widths run in Icarus takes about 17 minutes, so the Icarus time-out in
`run.sh` is now 40 minutes. The whole design was not synthesized with the
change, so the full-design figure of the bank is not measured. Only one seed
was placed and routed, and hold was not looked at.

## At e976afe (host RTL of 3362fa9)

`tb/unit/host/ooc.sh`, the host as the core sets it up, against 106 MHz,
default placer seed: 8,498 LUT4 by nextpnr's count, 9,232 COMB sites, routed
at 99.17 MHz, which misses 106 MHz (the placer had estimated 83.61 MHz). The
accumulator read of a4d839e is no longer the critical path. It now runs from
a copy of the counter sweep into a held register, through the group
multiplexer:

```
Info:   clk-to-q  0.46  0.46 Source u_counters.g_copies[13].sweep_copy_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  10.08 Source u_counters.held_1_TRELLIS_FF_Q_1.M
Info: 2.66 ns logic, 7.42 ns routing
```

This is the path class that limited the core in the routed full design
(run 53 in `runs/pnr_full.md`, 26.88 ns of routing there), where the
counter logic is spread over the die. Only one seed was run.

## Register bus and sweep pipeline (ef3245e to 549f700)

The routed full design of the fifth round (`runs/pnr_full.md`, run 53) met
only 33.69 MHz on the core, on two host paths. One ran from a link reset at
the die edge through the refusal decision and the CONTROL decode into the
`remaining` counters of the reset pulses, ten LUT levels and 26.79 ns of
routing. The other ran from a counter group's sweep copy through the member
and group multiplexers into `held_1`. The host collects from every unit, so
in the full design its logic is spread over the die and every LUT level
costs a long wire.

### What changed

The register bus is now a pipeline. The request is registered with the reset
inputs of its own cycle, and the status is decided one cycle later from those
registers, so the rule for the first cycle after a reset is unchanged. Writes,
control pulses, the table write bus and the spy request act one cycle after
the decision, and every output into the core comes from a flop. The reset
pulses, `commit_busy` and the bank are registered on their next value. Reads
pick their word as an OR of registered one-hot selects. In the counter bank
each group registers its visited member, and the group is then picked by a
registered one-hot select, with the sweep, the two strobes and the settling
flag delayed one cycle to match. The SPI target registers its load
conditions. No path in the host has more than four LUT levels now.
`ooc.sh` prints the count from `tb/unit/host/lut_levels.py`.

The out-of-context flow did not build the host as the core does.
`ooc.sh` synthesized without `-nowidelut`, and neither it nor `make ooc`
kept the groups' sweep, strobe and reset copies that `flow/keep_units.ys`
keeps in the full design, so yosys merged the sixteen reset copies into one
flop with 2,974 loads. `make ooc UNIT=l1tt_host` and `ooc.sh` now both read
the host inside `l1tt_core` (its increment widths, 256 counters, 12
engines), keep the copies, use `-nowidelut` and run seeds 1 and 2 side by
side against 106 MHz. The baseline row below is 59fc877 run through the new
`ooc.sh`.

### Results

nextpnr-ecp5 0.11 `--out-of-context --placer static --freq 106`, one thread
per seed. LUT4 and FF are from synthesis (CCU2C, 1,036 in every row, and
4 DP16KD come on top). The LUT levels are counted by `lut_levels.py` on the
synthesized netlist, between flops, block RAMs and carry chains.

| Commit | Change | LUT4 | FF | Deepest LUT path | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| e976afe | as recorded above, old flow, default seed | | | | 99.17 MHz | |
| 59fc877 | new flow, RTL before this work | 5,528 | 5,178 | 8 | 111.47 MHz | 110.66 MHz |
| 0cb6ff3 | bus pipeline, group registers, read OR | 6,140 | 6,604 | 5 | 141.98 MHz | 141.58 MHz |
| 549f700 | read selects, group one-hot, SPI load | 6,041 | 6,626 | 4 | 136.48 MHz | 139.41 MHz |

Both seeds meet 106 MHz at 549f700. The baseline's critical paths are the two
classes of the routed core:

```
seed 1  clk-to-q  0.46  0.46 Source u_counters.g_copies[12].sweep_copy_TRELLIS_FF_Q.Q
        2.12 ns logic, 6.85 ns routing  (8 LUT levels into u_counters.held_1)
seed 2  clk-to-q  0.46  0.46 Source u_spi.req_addr_TRELLIS_FF_Q_12.Q
        setup  0.36  9.04 Source g_reset_pulse[1].remaining_TRELLIS_FF_Q_4.LSR
```

At 549f700 both seeds end on the read of the snapshot RAM, whose DP16KD has
no output register, through two LUTs into `read_data`. That path stays next
to the RAM in the full design.

```
Info:   clk-to-q  5.05  5.05 Source u_counters.shown.0.0.DOB17
Info:      setup  0.00  7.33 Source u_counters.read_data_TRELLIS_FF_Q_4.DI
Info: 5.46 ns logic, 1.87 ns routing
```

The pipeline costs about 1,450 FF over the baseline. Most of it is the
registered read inputs (the six LINK_STATUS words and the twelve training
words, 576 FF) and the one-cycle copies of the request and the group
registers.

### Scripts

`mutants.sh` and `counter_prune.sh` were written for the flip-flop counters.
Three faults of `mutants.sh` named lines of that RTL and no longer applied,
and `counter_prune.sh` expected a live counter to keep a 48-bit value and a
49-bit copy in flip-flops, which the block RAM counters keep in the RAMs.

`counter_prune.sh` now checks the rule the core relies on, that a counter of
increment width 0 costs no logic. With every width 0, 256 counters take 28 FF
and 26 LUT4 more than 16 (bound 32 FF, derived in the script from the wider
indexes), and one live counter of width 8 adds 155 FF. With `LEAK=1`, which
gives 255 counters a width of 1, it fails as it should (6,926 FF against
1,052).

`mutants.sh` now plants 14 faults in the current RTL, one of them the
equivalent fault kept from the old list, and among the others the
refusal taken from the cycle after the request, a group select one cycle
late, a refused spy read passing the unit's data and a write status that
misses an answer in its load cycle. That last one is caught only by a new
case of the bench, a 10 MHz SCK with a 40 ns high time. The mutants run in
Verilator, all three builds of the bench each. Results are in the table of
checks.

The first run missed the fault that lets a counter wrap instead of
saturating. The wrapped total only lives in the accumulator RAM until the
next visit, whose add sees the overflow flag and saturates, and every
snapshot of the bench came at least one visit after the overflow. The
saturation test now steps a counter past the top in the cycle before a
snapshot's phase 0, so the snapshot's own add is the first to see it. The
mutant then reads `{1, 0x0000000000d7}` where `{1, 0xffffffffffff}` is
expected.

### Checks

| Run | Result |
|---|---|
| unit bench at 55fd0a0, Verilator and Icarus (`tb/unit/host/run.sh`) | pass, 2301 (main), 101 (saturation) and 4149 (widths) checks in each |
| `make ooc UNIT=l1tt_host` at fc9b088, seeds 1 and 2 | 145.82 and 142.73 MHz, pass at 106 MHz |
| top-level tests (`tb/run_tests.sh`, L1TT_SIM) at 549f700 | 27 passed, 0 failed |
| `make lint` | clean |
| `counter_prune.sh`, and with `LEAK=1` | pass, and fails as it should |
| `mutants.sh` at 55fd0a0 | 13 of 13 faults caught, the equivalent one listed |
| `mutants.sh` on the RTL of 59fc877 | fails as it should, fault 3 does not apply |

In the unit bench the spy read at 10 MHz is sent 126 core cycles after the
host answers with a responder that answers in one cycle, and 63 cycles after
with one that takes 64.

### Not checked

The full design was not synthesized or routed with these changes, so the
routed core figure is still that of run 53. Out of context the inputs are
ports without routing. The nets from `link_rst` at the die edge and from the
other units now end on one flop each in the host, and how long they are is
seen only in the full design. Only two seeds were run, and hold was not
looked at.

## Counter bank drained through zeroed output registers (be30461 to a16b3a9)

The hierarchical synthesis of be30461 filled 83% of the COMB sites (69,150),
where nextpnr's router does not converge, and the counter bank was the largest
item above the plan: 7,142 COMB sites against 3,000 LUTs for the whole
monitoring unit. Each of the 161 live counters had its pre-counter, a held
copy for the snapshot, its own 8-bit visit compare, a LUT per pre-counter bit
to restart at the visit, and a 16:1 member multiplexer for both parts. Those
multiplexers and the restart LUTs were about two thirds of the bank.

### What changed

The pre-counters keep their widths (increment width plus 8 bits), and the
flops now do the work of most of those LUTs:

- The pre-counter restarts on its synchronous reset at its visit or at a
  snapshot or clear, instead of through a multiplexer on every bit.
- At the visit the sum (pre-counter plus this cycle's step) is loaded into an
  output register whose synchronous reset holds it at zero in every other
  cycle. The sweep then takes the visited counter as a plain OR of all output
  registers, registered per group of 16 and then across the 16 groups.
- A snapshot or clear loads every held register at once. Over the 255 visits
  that follow, a second output register moves the held part out the same way,
  through its own OR. The counter visited in the strobe cycle has its whole
  value before the strobe in the first output register and nothing held.
- The visit of counter k is one AND of a 16-bit member ring and a 16-bit
  group ring, so no counter has a compare of its own.
- The increments take two registers and the strobes one, so the sum at the
  strobe is the value before the strobe cycle's increment, as before.

A held part that a second strobe overwrites before its visit would be lost
from the total. So a snapshot or clear now acts at the first phase 0 at least
256 cycles after the last one's. At the rated SCK two CONTROL writes are 64
SCK periods (512 cycles) apart and this never happens. The unit bench reaches
it with a 31 MHz SCK, and `doc/interface.rst` states the rule. The snapshot
RAM is still complete 260 cycles after the snapshot's phase 0.

In `l1tt_host` the LINK_STATUS and training words of each link and the STATUS
fields are now registered only for a read that selects them and are zero
otherwise, so the read OR takes them without an AND. They sample the same
cycles as before.

### Area

Hierarchical synthesis of the whole design (`read_slang --keep-hierarchy`,
`synth_ecp5 -nowidelut -noflatten`), per module. COMB is LUT4 + 2 CCU2C +
6 TRELLIS_DPR16X4.

| Module | Commit | LUT4 | CCU2C | FF | DP16KD | COMB |
|---|---|---|---|---|---|---|
| host_counters | be30461 | 5,096 | 1,023 | 5,078 | 4 | 7,142 |
| host_counters | a16b3a9 | 1,991 | 976 | 8,504 | 4 | 3,943 |
| l1tt_host | be30461 | 946 | 33 | 1,445 | 0 | 1,012 |
| l1tt_host | a16b3a9 | 745 | 33 | 1,429 | 0 | 811 |
| whole design | be30461 | 47,272 | 4,699 | 58,456 | 148 | 69,150 (82.7%) |
| whole design | a16b3a9 | 43,963 | 4,652 | 61,866 | 148 | 65,747 (78.6%) |

The bank gives up 3,199 COMB sites and the host 201. It takes 3,426 more
flip-flops, most of them the two output registers of every counter, so the
design's flip-flop fill rises from 70% to 74%. What is left in the bank is
about 1,820 COMB sites of pre-counter adders, about 1,150 LUT4 of OR trees
and three LUT4 of control per counter.

### Timing

`make ooc UNIT=l1tt_host`, seeds 1 and 2 against 106 MHz. The be30461 row was
run on an export of that commit. `lut_levels.py` counts on the same netlist.

| Commit | Seed 1 | Seed 2 | Deepest LUT path |
|---|---|---|---|
| be30461 | 144.70 MHz | 143.02 MHz | 4 |
| 71f1106 (bank only) | 135.61 MHz | 136.74 MHz | 5 |
| a16b3a9 | 137.84 MHz | 131.80 MHz | 5 |

At a16b3a9 both seeds end in the OR across the groups and the small add of
the taken and held parts:

```
Info:   clk-to-q  0.46  0.46 Source u_counters.group_held_TRELLIS_FF_Q_49.Q
Info:      setup  0.00  7.59 Source u_counters.added_2_TRELLIS_FF_Q_14.DI
Info: 2.09 ns logic, 5.50 ns routing
```

The first version of the hold-back put the window count in front of the
phase 0 strobe, and the strobe into the sixteen group copies went to five LUT
levels. The host now registers whether a pending snapshot or clear may act,
on its next value, and that path is back to four levels. Five levels remain
on three local paths: the D input of that register, the status decision into
`rb_status` and the read OR of 44 terms into `small_word`. The last two
logic cones were not changed, and abc maps them one level deeper than at
be30461.

### Scripts

The three faults of `mutants.sh` that named lines of the old bank (the held
copy, the delayed snapshot strobe and the group select) were replaced by
faults in the new lines: the held sum taken one register early, which puts
the strobe cycle's increment into the snapshot; the strobe boundary one
visit early; and the total read one counter ahead of its part. The TIMELINE
fault follows the word to its new register. Two faults were added, the
hold-back left out and a link status word registered one stage late.
`counter_prune.sh` now expects a live counter of width 8 to keep 80 FF (two
step registers and four 16-bit registers), and its bound for 240 more unused
counters is 36 FF, since the drain window count also grows by 4 bits.
`ooc.sh`, `make ooc` and `flow/keep_units.ys` keep the new group copies
(strobe, window and reset) in place of the sweep copies. The whole design
still has 351 kept cells against the script's minimum of 300.

### Checks

| Run | Result |
|---|---|
| unit bench, Verilator and Icarus (`tb/unit/host/run.sh`) at a16b3a9 | pass, 2916 (main), 101 (saturation) and 4764 (widths) checks in each |
| `mutants.sh` at a16b3a9 | 15 of 15 faults caught, the equivalent one listed |
| `counter_prune.sh`, and with `LEAK=1` | pass (32 FF and 26 LUT4 for 240 more unused counters, 187 FF for one live one), and fails as it should (11,111 FF against 1,040) |
| top-level tests that read counters (`TEST_LIST`, 11 lines) at 2d600d0 | 12 passed, 0 failed |
| top-level tests, whole list (`tb/run_tests.sh`) at a16b3a9 | 38 passed, 0 failed |
| `make ooc UNIT=l1tt_host` at a16b3a9 | 137.84 and 131.80 MHz, pass at 106 MHz |
| `make lint` | clean |
| Icarus four-state smoke of the whole design, 12 and 13 engines, divider phase 0 | pass, with `rtl/rx/rx_train.sv` added to a copy of `top_smoke.f`, which lacks it |

The new bench case writes a snapshot and then a snapshot with a clear at a
31 MHz SCK. The reference model follows the 256-cycle rule, and the case
checks that the second write came less than 224 cycles after the first
snapshot's phase 0, that the two acted exactly 256 cycles apart, and 37
counters after each of them.

### Not checked

The whole design was not placed or routed with these changes, so whether the
3,410 extra flip-flops, each output register with a reset of its own, pack
without costing slices is not known. Out of context the increments, `rst` and
`tl_phase` are ports without routing, and hold was not looked at.
`tb/unit/top/run.sh` fails to elaborate at be30461 and here because
`top_smoke.f` does not list `rx_train.sv`, so the smoke's divider phase 1
and its planted faults were not run.

### Taken back out

The whole design was then placed with this bank (run 65 in
`runs/pnr_full.md`, seventh round) and with the bank and host of be30461 but
everything else the same (run 67). The smaller bank cost wire instead of
saving it:

| | Run 65, this bank | Run 67, bank of be30461 |
|---|---|---|
| COMB sites after packing | 63,656 (76%) | 65,551 (78%) |
| flip-flops | 59,570 | 56,348 |
| placer wirelength, all nets | 700,784 | 592,553 after 20 refinement passes |
| half-perimeter of the counter bank's own nets | 91,251 | 40,910 (be30461, run 64b) |
| router2, overused wires after 10 iterations | 19,281 | 10,818 |

Each counter's pre-counter, held copy and two zeroed output registers sit on
three different reset and enable nets, so their flip-flops cannot share
slices, and the placer spread every counter over several tiles: its sum,
`pre` and `held` nets averaged 6 to 10 tiles of half-perimeter, against 1 to
3 for the pre-counter of be30461. At full size the routing is short of wire,
not of COMB sites, so the bank of be30461 and its host went back in, with the
unit bench, mutants, pruning check and interface text that belong to them.

## Register bus decision and read OR after the release run

In the routed full design of the release run (seeds 1 and 2 at 12.5 ns) the
host failed by up to 2.03 ns on three path classes. The request stage
(`hit_global_1`) went through the whole status decode, about six LUTs with a
7.9 ns first net, into every write enable (`write_read_offset_2` and the
five others). The link read selects (`link_read_2`) went through the 44-term
read OR into `read_word_3`. The core reset went through the reset gate of the
counter groups' strobe copies (`clear_copy`, -0.60 ns), from the reset block
across the die.

### What changed

Every write target now has its own request flag in the request stage, and its
enable in the decision stage takes only the one refusal that can apply to it
(a link in reset, the pipeline in reset, the transmit domain in reset for
TX_TYPE, commit busy for a table write or a commit). An access hits one
target only, so this is the same decision as before. The status keeps its
priority and is formed from parts registered with the request (unmapped,
the link select gated with the link hit, the busy candidate). Under
`L1TT_SIM` the host compares the status and all six write enables with the
original full decode in every cycle. The read OR is taken per link and for
the global words into seven registers, and across them one cycle later, in
place of the former `read_word_3` to `read_word_4` copy. Reads, write
statuses and write actions keep their cycles, so nothing changes at the SPI
pins.

The counter bank takes the core reset through one register (`bank_rst`) and
runs its whole reset one cycle later. The strobe copies lose their reset gate,
since the group reset of the next cycle masks them. The bank then drops the
increments of the second cycle after the core reset as well as the first. A
simulation check in `host_counters` reports any increment in those cycles. The
first-cycle register-access tests use the bus and the reset domains, not the
counters, so the bank's later release does not reach them.

### Results

`make ooc UNIT=l1tt_host`, nextpnr-ecp5 0.11, seeds 1 and 2, against
106 MHz. LUT4 and FF are nextpnr's counts. The LUT levels are the deepest LUT
path into each register, counted on the synthesized host netlist.

| RTL | LUT4 | FF | Seed 1 | Seed 2 |
|---|---|---|---|---|
| 7db9e2e | 8,339 | 6,786 | 139.68 MHz | 136.44 MHz |
| this change | 8,445 | 6,993 | 144.74 MHz | 141.82 MHz |

| Registers | LUT levels before | after |
|---|---|---|
| `write_read_offset_2`, `write_irq_mask_2` | 4 | 0 |
| `write_control_2`, `write_tx_type_2`, `write_table_2` | 4 | 1 |
| `write_link_2` | 4 | 3 |
| read OR (`read_word_3`, now `part_3`) | 4 | 2 (3 for the global words) |
| `read_word_4` | 0 | 2 |
| group `clear_copy`, `snapshot_copy` | 1 | 0 |
| `status_2`, `rb_rdata` | 3 | 4 |

Both seeds are still limited by the read of the snapshot RAM, as before:

```
Info:   clk-to-q  4.85  4.85 Source u_counters.shown.0.0.DOA6
Info: 5.27 ns logic, 1.64 ns routing
```

### Checks

| Run | Result |
|---|---|
| unit bench, Verilator (`SIMULATORS=verilator LINT=0 tb/unit/host/run.sh`) | pass, 2312 (main), 101 (saturation) and 4160 (widths) checks |
| unit bench main build with `L1TT_SIM` defined | pass, 2312 checks, no assertion |
| same, with `!commit_busy_1` taken out of `write_table_2` | fails as it should: `host: write enables 000001 apart from the full decode 000000` |
| `host_counters` alone, an increment from the first cycle after reset | fails as it should, the reset check fires in both dropped cycles |
| `make lint` | clean |
| top-level tests at 5dd4e67, the host, training, table, counter and smoke lines of the list | 12 passed, 0 failed (11 tests and the latency check over all runs) |

`mutants.sh` names two faults by lines that moved (3 and 5) and now also plants
a link write during its link's reset, a table write while the commit is busy
and a read that leaves out the global words. Those five were run
(`ONLY="3 5 14 15 16" JOBS=2 tb/unit/host/mutants.sh`) and every one was
caught, with 24, 2, 28, 4 and 44 failed checks or assertions. The other
twelve faults name lines that this change did not touch and were not run
again.

### Not checked

The full design was not placed and routed with this change, so whether the
release run's host paths now close is not known. Out of context the inputs are
ports, and the long nets of the full design are not seen. `bank_rst` has the
same input as any other flop that registers the core reset alone, and
`flow/keep_units.ys` does not keep it, so synthesis would merge it with such a
flop if another unit added one. Hold was not looked at.
