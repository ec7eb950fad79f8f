#!/usr/bin/env bash
# Smoke test of the top-level testbench on the synthesized netlist (Verilator)
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)
json=${NETLIST_JSON:-build/flow/l1tt.json}
out=$root/build/netlist
test=${TEST:-smoke}
mkdir -p "$out"
[ -f "$json" ] || { echo "netlist_smoke: FAIL no synthesized netlist $json"; exit 1; }

# Verilog netlist, module renamed so that the wrapper can take the top's name
yosys -q -l "$out/write.log" \
  -p "read_json $json; rename l1tt_top l1tt_netlist; write_verilog -noattr $out/l1tt_netlist.v" \
  || { echo "netlist_smoke: FAIL yosys could not write the netlist"; exit 1; }
python3 scripts/netlist_harness.py --json "$json" --netlist-module l1tt_netlist \
  --out "$out/l1tt_top_harness.sv" tb/tb_top.sv tb/tb_tests.svh tb/release/*.svh || exit 1

make -s -C model lib >"$out/model_build.log" 2>&1 || { cat "$out/model_build.log"; echo "netlist_smoke: FAIL model library"; exit 1; }

# Logic, carry, LUT RAM and I/O cells come from the yosys library, read where
# it is installed, and the tristate buffers from its generic cells. Its
# cells_sim.v is left out because its DP16KD has no contents or outputs, so
# block RAMs and multipliers come from tb/release, checked against the RTL by
# tb/release/ram_check/run.sh. It has no model of EHXPLLL, CLKDIVF,
# ECLKSYNCB, IDDRX1F, ODDRX2F, DELAYF or DELAYG either, which come from sim/ecp5.
cells=$(yosys-config --datdir)/ecp5
start=$SECONDS
if ! verilator --binary --timing -O2 -j "${BUILD_JOBS:-3}" --timescale 1ps/1ps \
     -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP \
     -DL1TT_NETLIST --top-module tb_top -Mdir "$out/obj" -o tb_top +incdir+tb +incdir+"$cells" \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     -CFLAGS "-std=c++17 -I$root/model/include" -LDFLAGS "$root/build/model/libl1tt_model.a" \
     "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$(yosys-config --datdir)/simcells.v" sim/ecp5/*.sv \
     tb/release/DP16KD.sv tb/release/MULT18X18D.sv \
     "$out/l1tt_netlist.v" "$out/l1tt_top_harness.sv" tb/hram/hyperram_model.sv tb/tb_top.sv tb/tb_model.cpp \
     >"$out/build.log" 2>&1; then
  grep -E '^%Error' "$out/build.log" | head -20
  echo "netlist_smoke: FAIL verilator build, see $out/build.log"
  exit 1
fi
echo "netlist_smoke: build $((SECONDS - start)) s"

start=$SECONDS
timeout "${TIMEOUT:-5400}" "$out/obj/tb_top" +test="$test" >"$out/$test.log" 2>&1
status=$?
result=$(grep -E "^(PASS|FAIL) $test" "$out/$test.log" | tail -1)
grep -E '^(ERROR|latency:)' "$out/$test.log" | head -6
echo "netlist_smoke: run $((SECONDS - start)) s"
if [ "$status" -eq 0 ] && [ "$result" = "PASS $test" ]; then
  echo "$result (netlist)"
  exit 0
fi
echo "${result:-FAIL $test: no result line, exit code $status} (netlist)"
exit 1
