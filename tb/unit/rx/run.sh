#!/usr/bin/env bash
# Unit tests of rx_link, timeline and tagger in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${RX_UNIT_OUT:-$root/build/rx/sim}
mkdir -p "$out"

# ECP5 input primitives: the shared models when they exist, else the local ones
models=$(ls "$root"/sim/ecp5/*.v "$root"/sim/ecp5/*.sv 2>/dev/null || true)
if [ -z "$models" ] && [ -f "$root/build/rx/ecp5_models.sv" ]; then
  models=$root/build/rx/ecp5_models.sv
fi
if [ -z "$models" ]; then
  echo "FAIL no simulation models of DELAYF and IDDRX1F"
  echo "rx unit: 0 passed, 1 failed"
  exit 1
fi

# default tables for the tagger bench, the same rule as its table model
mkdir -p "$out/tables"
python3 - "$out/tables" <<'PY'
import sys
folder = sys.argv[1]
with open(folder + "/layer_pair.hex", "w") as f:
    for i in range(256):
        f.write("%08x\n" % (((0x9E3779B1 * i) & 0xFFFFFFFF) ^ 0x5A5A0000))
with open(folder + "/region.hex", "w") as f:
    for i in range(1024):
        f.write("%x\n" % ((i * 5 + i // 64) % 8))
PY

rtl="$root/rtl/common/l1tt_pkg.sv $root/rtl/common/cdc_sync.sv $root/rtl/common/cdc_fifo.sv
     $root/rtl/rx/rx_capture.sv $root/rtl/rx/rx_train.sv $root/rtl/rx/rx_link.sv $root/rtl/rx/timeline.sv"

# L1TT_SIM turns on the FIFO's overflow check and the tagger's table
# read-write check. Icarus prints an assertion as an ERROR line and goes on,
# so such a line fails the link and tagger benches. The FIFO bench overflows
# one FIFO on purpose and checks the flag itself.
iverilog -g2012 -DL1TT_SIM -o "$out/tb_rx_link.vvp" -s tb_rx_link $rtl $models "$root/tb/unit/rx/tb_rx_link.sv"
iverilog -g2012 -DL1TT_SIM -o "$out/tb_cdc_fifo.vvp" -s tb_cdc_fifo "$root/rtl/common/cdc_sync.sv" \
  "$root/rtl/common/cdc_fifo.sv" "$root/tb/unit/rx/tb_cdc_fifo.sv"
iverilog -g2012 -DL1TT_SIM -o "$out/tb_tagger.vvp" -s tb_tagger -P tb_tagger.TABLE_DIR=\"$out/tables\" \
  "$root/rtl/common/l1tt_pkg.sv" "$root/rtl/tagger/tagger.sv" "$root/tb/unit/rx/tb_tagger.sv"

total_pass=0
total_fail=0
for bench in tb_cdc_fifo tb_rx_link tb_tagger; do
  log="$out/$bench.log"
  (cd "$out" && timeout 1200 vvp -n "$bench.vvp" "$@") > "$log" 2>&1 || true
  grep -E "^(PASS|FAIL)" "$log" || true
  if [ $bench != tb_cdc_fifo ] && grep -q "^ERROR" "$log"; then
    grep -m3 "^ERROR" "$log"
    echo "FAIL $bench: $(grep -c '^ERROR' "$log") assertion lines"
    total_fail=$((total_fail + 1))
  fi
  line=$(grep -E "^[a-z_]+: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1 || true)
  if [ -z "$line" ]; then
    echo "FAIL $bench ended without a result line"
    total_fail=$((total_fail + 1))
    continue
  fi
  total_pass=$((total_pass + $(echo "$line" | sed -E 's/.*: ([0-9]+) passed.*/\1/')))
  total_fail=$((total_fail + $(echo "$line" | sed -E 's/.* ([0-9]+) failed/\1/')))
done

# a lookup and a write on one table address must stop on the assertion
log="$out/tb_tagger_collide.log"
(cd "$out" && timeout 1200 vvp -n tb_tagger.vvp +collide) > "$log" 2>&1 || true
if grep -q "^ERROR.*layer-pair table read and write on address" "$log"; then
  echo "PASS tagger collision flagged: $(grep -m1 -o 'tagger [0-9]: layer-pair.*' "$log")"
  total_pass=$((total_pass + 1))
else
  echo "FAIL tagger collision: no layer-pair table assertion, see $log"
  total_fail=$((total_fail + 1))
fi

echo "rx unit: $total_pass passed, $total_fail failed"
[ "$total_fail" -eq 0 ]
