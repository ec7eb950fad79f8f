#!/bin/sh
# Lint of the HyperRAM model and its bench in Icarus and Verilator
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT_DIR:-$root/build/hram}
mkdir -p "$out"
cd "$root/tb/hram"
sources="hyperram_model.sv tb_hyperram_model.sv"
status=0

# lint, waiving the warnings that a behavioural model with delays gives by design
if ! verilator --lint-only -Wall --timing -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-SYNCASYNCNET -Wno-ZERODLY \
     hyperram_model.sv > "$out/lint.log" 2>&1; then
  cat "$out/lint.log"
  echo "lint: failed"
  status=1
fi

# builds
rm -rf "$out/icarus" "$out/verilator"
mkdir -p "$out/icarus"
if ! iverilog -g2012 -s tb_hyperram_model -o "$out/icarus/sim" $sources > "$out/icarus.build.log" 2>&1; then
  cat "$out/icarus.build.log"
  echo "icarus: build failed"
  status=1
fi
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_hyperram_model \
     -Mdir "$out/verilator" -o sim $sources > "$out/verilator.build.log" 2>&1; then
  grep -E "^%Error" "$out/verilator.build.log" | head -20 || true
  echo "verilator: build failed"
  status=1
fi

# The model reports with $error, which stops a Verilator run unless the error
# limit is raised, and the bench provokes ten of them on purpose. Each bad run
# must fail with its line: the contention check off, DQ and RWDS 1.6 ns late
# (setup 0.9 ns), CK 1.6 ns late (hold 0.9 ns, seen on DQ and on RWDS) and
# CS# 2.5 ns ahead of CK.
bad_runs="drop_check +drop_check=4 model error kind 4 counted 0 times, expected 1
dq_late +dq_delay=1600 DQ changed 900 ps before the CK edge that samples it, under tIS
rwds_late +rwds_delay=1600 RWDS changed 900 ps before the CK edge that samples it, under tIS
ck_late +ck_delay=1600 DQ changed 900 ps after the CK edge that sampled it, under tIH
ck_late_mask +ck_delay=1600 RWDS changed 900 ps after the CK edge that sampled it, under tIH
cs_short +cs_lead=2500 CS# fell 2500 ps before the first CK edge, under tCSS"

for simulator in icarus verilator; do
  if [ ! -f "$out/$simulator/sim" ]; then
    echo "$simulator: not built"
    status=1
    continue
  fi
  printf 'main -\n%s\n' "$bad_runs" > "$out/runs.txt"
  while read -r run plusargs expected; do
    name=${simulator}_$run
    [ "$plusargs" = - ] && plusargs=""
    case $simulator in
      icarus)    timeout 600 vvp -n "$out/icarus/sim" $plusargs > "$out/$name.log" 2>&1 || true ;;
      verilator) timeout 600 "$out/verilator/sim" +verilator+error+limit+1000 $plusargs > "$out/$name.log" 2>&1 || true ;;
    esac
    if [ $run = main ]; then
      if grep -q "^PASS tb_hyperram_model" "$out/$name.log" && ! grep -q "^FAIL" "$out/$name.log"; then
        echo "$name: $(grep '^PASS' "$out/$name.log")"
      else
        grep "^FAIL" "$out/$name.log" | head -20 || true
        echo "$name: failed or did not finish, see $out/$name.log"
        status=1
      fi
    elif grep -q "$expected" "$out/$name.log" && grep -q "^FAIL tb_hyperram_model" "$out/$name.log"; then
      echo "$name: failed as it must ($(grep -m1 '^FAIL [0-9]' "$out/$name.log" | cut -c1-100))"
    else
      echo "$name: no failure with '$expected', see $out/$name.log"
      status=1
    fi
  done < "$out/runs.txt"
done
exit $status
