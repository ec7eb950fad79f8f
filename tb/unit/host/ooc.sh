#!/bin/sh
# Out-of-context synthesis, placement and routing of l1tt_host
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/host/ooc
mkdir -p "$out"
cd "$root"

yosys -l "$out/yosys.log" -p "
  read_slang rtl/common/l1tt_pkg.sv rtl/host/host_spi.sv rtl/host/host_counters.sv rtl/host/l1tt_host.sv --top l1tt_host
  synth_ecp5 -top l1tt_host -json $out/l1tt_host.json
  tee -o $out/utilization.txt stat
"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 106 \
  --threads 2 --json "$out/l1tt_host.json" --report "$out/report.json" --log "$out/nextpnr.log"

grep -E "Max frequency|LUT4|TRELLIS_FF|TRELLIS_COMB" "$out/nextpnr.log" | tail -n 8
