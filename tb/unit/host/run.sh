#!/bin/sh
# Lint and unit simulation of l1tt_host
# RTL_DIR points the run at another copy of rtl/host, LINT=0 skips the lint (both for mutants.sh).
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl/host}
out=${OUT_DIR:-$root/build/host/unit}
mkdir -p "$out"
cd "$root"

sources="rtl/common/l1tt_pkg.sv $rtl/host_spi.sv $rtl/host_counters.sv $rtl/l1tt_host.sv"

# lint, waiving only the package constants that this unit does not use
if [ "${LINT:-1}" != 0 ]; then
  verilator --lint-only -Wall -Wno-UNUSEDPARAM $sources --top-module l1tt_host
  yosys -q -p "read_slang $sources --top l1tt_host"
fi

rm -f "$out/tb_host.vvp" "$out/tb_host_saturation.vvp"

# Icarus reports partial sensitivity of always_comb as "sorry", which is not an error.
iverilog -g2012 -s tb_host -o "$out/tb_host.vvp" $sources tb/unit/host/tb_host.sv 2>&1 \
  | grep -v "sorry: constant selects" || true
iverilog -g2012 -s tb_host -Ptb_host.PRESET=48\'hFFFFFFFFFFD8 -o "$out/tb_host_saturation.vvp" \
  $sources tb/unit/host/tb_host.sv 2>&1 | grep -v "sorry: constant selects" || true

status=0
for run in tb_host tb_host_saturation; do
  if [ ! -f "$out/$run.vvp" ]; then
    echo "$run: not built"
    status=1
    continue
  fi
  timeout 1200 vvp -n "$out/$run.vvp" > "$out/$run.log" 2>&1 || true
  if grep -q "^PASS" "$out/$run.log" && ! grep -q "FAIL" "$out/$run.log"; then
    echo "$run: $(grep '^PASS' "$out/$run.log")"
  else
    grep "FAIL" "$out/$run.log" | head -n 20 || true
    echo "$run: failed or did not finish, see $out/$run.log"
    status=1
  fi
done
exit $status
