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
and a sweep. The figures above are for the flip-flop counters of f3cbe86 and
were not rerun on the block RAM version. The unit bench passes on it in Icarus
(1523 and 57 checks), but three of the faults in `mutants.sh` (0, 1 and 7)
name lines of the flip-flop version and no longer apply to it.
