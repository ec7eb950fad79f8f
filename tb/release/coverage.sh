#!/usr/bin/env bash
# Line coverage of the RTL by the top-level test list
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
out=$root/build/coverage
list=${TEST_LIST:-$root/tests/cases/tb/tests.txt}
# a release adds the further cases of tests_release.txt to the default list
if [ -z "${TEST_LIST:-}" ] && [ "${TB_RELEASE:-0}" = 1 ]; then
  mkdir -p "$out"
  cat "$list" "$root/tests/cases/tb/tests_release.txt" >"$out/list.txt"
  list=$out/list.txt
fi
jobs=${JOBS:-3}
minimum=${COVERAGE_MIN:-90}
rm -rf "$out/logs" "$out/dat" "$out/annotated"
mkdir -p "$out/logs" "$out/dat"

if ! make -s -C model lib >"$out/model_build.log" 2>&1; then
  cat "$out/model_build.log"
  echo "coverage: FAIL model library did not build"
  exit 1
fi

# build
mapfile -t rtl < <(grep -vE '^\s*(#|$)' flow/rtl_files.f)
start=$SECONDS
if ! verilator --binary --timing --coverage-line -O2 -j "${BUILD_JOBS:-3}" --timescale 1ps/1ps \
     -Wno-fatal -Wno-lint -Wno-style -DL1TT_SIM \
     --top-module tb_top -Mdir "$out/obj" -o tb_top +incdir+tb \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     -CFLAGS "-std=c++17 -I$root/model/include" -LDFLAGS "$root/build/model/libl1tt_model.a" \
     "${rtl[@]}" sim/ecp5/*.sv tb/hram/hyperram_model.sv tb/tb_top.sv tb/release/cov_model.cpp >"$out/build.log" 2>&1; then
  grep -E '^%Error' "$out/build.log" | head -20
  echo "coverage: FAIL verilator build, see $out/build.log"
  exit 1
fi
echo "coverage: build $((SECONDS - start)) s"

# run the list, one coverage file per run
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
  timeout 3000 "$out/obj/tb_top" +test="$name" $args \
    "+verilator+coverage+file+$out/dat/$label.dat" >"$out/logs/$label.log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && grep -q "^PASS $name" "$out/logs/$label.log"; then
    echo "PASS $label ($((SECONDS - begin)) s)"
  else
    echo "FAIL $label: exit code $code ($((SECONDS - begin)) s)"
  fi
  [ -f "$out/dat/$label.dat" ] || echo "FAIL $label: no coverage file"
}
export -f run_one
export out
grep -vE '^\s*(#|$)' "$list" | xargs -d '\n' -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$out/results.txt"

runs=$(grep -vcE '^\s*(#|$)' "$list")
dat=$(find "$out/dat" -name '*.dat' | wc -l)
if [ "$dat" -ne "$runs" ] || [ "$runs" -eq 0 ]; then
  echo "coverage: FAIL $dat coverage files for $runs runs"
  exit 1
fi

# merge and annotate
verilator_coverage --write "$out/merged.dat" "$out"/dat/*.dat || { echo "coverage: FAIL merge"; exit 1; }
verilator_coverage --annotate "$out/annotated" --annotate-all --annotate-min 1 "$out/merged.dat" >"$out/annotate.log" 2>&1 \
  || { cat "$out/annotate.log"; echo "coverage: FAIL annotate"; exit 1; }

python3 scripts/coverage_report.py --files flow/rtl_files.f --data "$out/merged.dat" --annotated "$out/annotated" \
  --minimum "$minimum" --uncovered "$out/uncovered.txt" | tee "$out/report.txt"
status=${PIPESTATUS[0]}

failed=$(grep -c '^FAIL' "$out/results.txt")
if [ "$failed" -ne 0 ]; then
  echo "coverage: FAIL $failed runs failed, the figure counts their lines all the same"
  exit 1
fi
exit "$status"
