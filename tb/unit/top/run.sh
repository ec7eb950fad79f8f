#!/bin/sh
# Unit tests of the top-level blocks (Icarus). Run from the repository root.
set -e
out=build/top/unit
mkdir -p $out
iverilog -g2012 -o $out/tx_path.vvp -s tb_tx_path -f tb/unit/top/tx_path.f

status=0
for phase in 0 1; do
  vvp -n $out/tx_path.vvp +clkdivf_phase=$phase > $out/tx_path_$phase.log 2>&1 || true
  if grep -q '^PASS' $out/tx_path_$phase.log; then
    echo "tx_path divider phase $phase: pass"
  else
    echo "tx_path divider phase $phase: FAIL (see $out/tx_path_$phase.log)"
    status=1
  fi
done

# the checks must catch a planted fault in the expected seeds and in the start time
for fault in 1 2; do
  vvp -n $out/tx_path.vvp +clkdivf_phase=0 +fault=$fault > $out/tx_path_fault$fault.log 2>&1 || true
  if grep -q '^FAIL' $out/tx_path_fault$fault.log; then
    echo "tx_path planted fault $fault: caught"
  else
    echo "tx_path planted fault $fault: NOT caught"
    status=1
  fi
done

# whole design on the ECP5 models, thirteen engines and the twelve of release 1.1
iverilog -g2012 -o $out/top_smoke.vvp -s tb_top_smoke -f tb/unit/top/top_smoke.f
iverilog -g2012 -Ptb_top_smoke.ENGINES=12 -o $out/top_smoke12.vvp -s tb_top_smoke -f tb/unit/top/top_smoke.f
for run in "top_smoke 0" "top_smoke 1" "top_smoke12 0"; do
  set -- $run
  vvp -n $out/$1.vvp +clkdivf_phase=$2 > $out/$1_$2.log 2>&1 || true
  if grep -q '^PASS' $out/$1_$2.log; then
    echo "$1 divider phase $2: pass"
  else
    echo "$1 divider phase $2: FAIL (see $out/$1_$2.log)"
    status=1
  fi
done
for fault in 1 2; do
  vvp -n $out/top_smoke.vvp +fault=$fault > $out/top_smoke_fault$fault.log 2>&1 || true
  if grep -q '^FAIL' $out/top_smoke_fault$fault.log; then
    echo "top_smoke planted fault $fault: caught"
  else
    echo "top_smoke planted fault $fault: NOT caught"
    status=1
  fi
done

exit $status
