#!/bin/sh
# Out-of-context synthesis, placement and routing of l1tt_host as l1tt_core builds it
# SEEDS picks the placer seeds, which run side by side. The run fails when a
# seed does not route or misses 106 MHz.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/host/ooc
seeds=${SEEDS:-"1 2"}
mkdir -p "$out"
cd "$root"

# synthesis with the core's options, the host kept inside the core
# The counter groups keep their own sweep, strobe and reset copies, as in the
# full design (flow/keep_units.ys).
top='l1tt_host$l1tt_core.u_host'
yosys -q -l "$out/yosys.log" -p "
  read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -f flow/rtl_files.f --top l1tt_core --keep-hierarchy
  hierarchy -top $top
  setattr -set keep 1 w:*.sweep_copy w:*.snapshot_copy %u w:*.clear_copy %u w:*.rst_copy %u %ci1:+[Q] w:* %d
  select -assert-min 64 a:keep w:* %d
  synth_ecp5 -nowidelut -top $top -json $out/l1tt_host.json
  tee -q -o $out/utilization.txt stat
"

python3 tb/unit/host/lut_levels.py "$out/l1tt_host.json" l1tt_host

# place and route
pids=""
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 106 \
    --threads 1 --seed "$seed" --json "$out/l1tt_host.json" --report "$out/report_$seed.json" \
    -q --log "$out/nextpnr_$seed.log" &
  pids="$pids $!"
done

status=0
for pid in $pids; do
  wait "$pid" || status=1
done

for seed in $seeds; do
  log=$out/nextpnr_$seed.log
  echo "seed $seed:"
  grep -E "Total LUT4s|Total DFFs" "$log" | tail -n 2 || true
  if ! sed -n '/Routing complete/,$p' "$log" | grep "Max frequency" | grep PASS; then
    sed -n '/Routing complete/,$p' "$log" | grep "Max frequency" || echo "  not routed"
    status=1
  fi
done
exit $status
