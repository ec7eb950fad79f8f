#!/bin/sh
# Out-of-context synthesis, placement and routing of l1tt_host
# The host is taken as l1tt_core sets it up, with the core's counter increment
# widths. DEFAULTS=1 takes it with its own defaults instead, every one of the
# 256 counters live with 8-bit increments.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/host/ooc
mkdir -p "$out"
cd "$root"

if [ "${DEFAULTS:-0}" = 1 ]; then
  read="read_slang rtl/common/l1tt_pkg.sv rtl/host/host_spi.sv rtl/host/host_counters.sv rtl/host/l1tt_host.sv --top l1tt_host"
  top=l1tt_host
else
  read="read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -f flow/rtl_files.f --top l1tt_core --keep-hierarchy"
  top='l1tt_host$l1tt_core.u_host'
fi

yosys -l "$out/yosys.log" -p "
  $read
  hierarchy -top $top
  synth_ecp5 -top $top -json $out/l1tt_host.json
  tee -o $out/utilization.txt stat
"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 106 \
  --threads 2 --json "$out/l1tt_host.json" --report "$out/report.json" --log "$out/nextpnr.log"

grep -E "Max frequency|LUT4|TRELLIS_FF|TRELLIS_COMB" "$out/nextpnr.log" | tail -n 8
