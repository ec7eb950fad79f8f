#!/usr/bin/env bash
# Unit bench of the spy in Icarus, against the HyperRAM model
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${SPY_UNIT_OUT:-$root/build/spy/sim}
mkdir -p "$out"

rtl="$root/rtl/common/l1tt_pkg.sv $root/rtl/common/spy_pkg.sv $root/rtl/common/cdc_sync.sv
     $root/rtl/spy/spy_buffer.sv $root/rtl/spy/spy_core.sv $root/rtl/spy/spy_io.sv $root/rtl/spy/spy_hram.sv"
models="$root/sim/ecp5/ODDRX1F.sv $root/sim/ecp5/DELAYF.sv"

# L1TT_SIM turns on the controller's assertions
iverilog -g2012 -DL1TT_SIM -o "$out/tb_spy.vvp" -s tb_spy $rtl $models "$root/tb/hram/hyperram_model.sv" \
  "$root/tb/unit/spy/tb_spy.sv"

log=$out/tb_spy.log
(cd "$out" && timeout 1800 vvp -n tb_spy.vvp "$@") > "$log" 2>&1 || true
grep -E "^(PASS|FAIL|ERROR)" "$log" | head -40 || true
line=$(grep -E "^spy: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1 || true)
if [ -z "$line" ]; then
  echo "FAIL tb_spy ended without a result line (see $log)"
  exit 1
fi
echo "$line"

# an RTL assertion fails the bench even when every check passed
errors=$(grep -c "^ERROR" "$log" || true)
if [ "$errors" -ne 0 ]; then
  echo "FAIL tb_spy: $errors assertion messages from the RTL (see $log)"
  exit 1
fi
[[ $line == *", 0 failed" ]]
