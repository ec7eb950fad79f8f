#!/usr/bin/env bash
# Long runs of the top-level testbench and their rates against the model
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
out=$root/build/long
list=${TEST_LIST:-$root/tests/cases/tb/long.txt}
jobs=${JOBS:-3}
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log

[ -f "$list" ] || { echo "long_runs: FAIL no test list $list"; exit 1; }
make -s -C model >"$out/model_build.log" 2>&1 || { cat "$out/model_build.log"; echo "long_runs: FAIL model"; exit 1; }

# An -O2 build takes longer to compile than the -O0 one of the short tests
# but runs several times faster, which pays off over an hour of simulation.
# The slow-path code (constructors and the symbol table, one file of several
# megabytes) stays at -O0, since at -O2 it compiled for over an hour.
mapfile -t rtl < <(grep -vE '^\s*(#|$)' flow/rtl_files.f)
opt=${TB_OPT:--O2}
start=$SECONDS
if ! verilator --binary --timing -O2 -j "${BUILD_JOBS:-3}" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
     -DL1TT_SIM -DL1TT_NETLIST -DL1TT_LONG --top-module tb_top -Mdir "$out/obj" -o tb_top +incdir+tb \
     -MAKEFLAGS "OPT_FAST=$opt OPT_SLOW=-O0 OPT_GLOBAL=$opt" \
     -CFLAGS "-std=c++17 -I$root/model/include" -LDFLAGS "$root/build/model/libl1tt_model.a" \
     "${rtl[@]}" sim/ecp5/*.sv tb/hram/hyperram_model.sv tb/tb_top.sv tb/tb_model.cpp >"$out/build.log" 2>&1; then
  grep -E '^%Error' "$out/build.log" | head -20
  echo "long_runs: FAIL verilator build, see $out/build.log"
  exit 1
fi
echo "long_runs: build $((SECONDS - start)) s with $opt"

run_one() {
  local line=$1
  local name=${line%% *}
  local args=""
  [ "$line" != "$name" ] && args=${line#* }
  local label=$name
  for arg in $args; do
    case $arg in +timeout_us=*) ;; *) label="$label${arg/+/:}" ;; esac
  done
  local begin=$SECONDS
  # shellcheck disable=SC2086
  timeout "${RUN_TIMEOUT:-5400}" "$out/obj/tb_top" +test="$name" $args >"$out/logs/$label.log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && grep -q "^PASS $name" "$out/logs/$label.log"; then
    echo "PASS $label ($((SECONDS - begin)) s)"
  else
    echo "FAIL $label: $(grep -m1 "^FAIL $name" "$out/logs/$label.log" || echo "exit code $code") ($((SECONDS - begin)) s)"
  fi
}
export -f run_one
export out
grep -vE '^\s*(#|$)' "$list" | xargs -d '\n' -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$out/results.txt"

python3 scripts/long_rates.py --rates build/model/l1tt_rates "$out"/logs/*.log
status=$?
failed=$(grep -c '^FAIL' "$out/results.txt")
[ "$failed" -eq 0 ] && [ "$status" -eq 0 ]
