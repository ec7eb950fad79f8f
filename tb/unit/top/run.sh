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

exit $status
