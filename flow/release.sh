#!/usr/bin/env bash
# Release run: every check of make release, side by side, each with its log and status
set -u
cd "$(dirname "$0")/.."
out=build/release
rm -rf "$out"
mkdir -p "$out"

# the top-level benches and the coverage run take tests_release.txt as well
export TB_RELEASE=1

step() {
  local name=$1
  shift
  local begin=$SECONDS
  make "$@" >"$out/$name.log" 2>&1
  local code=$?
  echo "$code $((SECONDS - begin))" >"$out/$name.status"
  return $code
}

# The model library is built once before the simulation checks start, since
# each of them would otherwise run make in model/ at the same time.
step lint lint &
step refmodel refmodel &
model_pid=$!
step synth synth &
synth_pid=$!
wait $model_pid

step tb tb &
step coverage coverage &
step four-state four-state &
step long long &
step model model &

wait $synth_pid
( step pins pack pins && step floorplan floorplan && step selftest selftest ) &
step netlist-smoke netlist-smoke &

# Place and route of four seeds, then the crossings of every routed seed and
# the bitstream of the committed seed, which are checked even when a clock is
# missed.
step pnr-all -k pnr-all
step crossings crossings-all
step bit bit
wait

# summary
failed=0
printf '%-14s %-6s %s\n' step result seconds | tee "$out/summary.txt"
for name in lint refmodel model synth pins floorplan selftest tb coverage four-state netlist-smoke long pnr-all crossings bit; do
  if [ -f "$out/$name.status" ]; then
    read -r code seconds <"$out/$name.status"
    result=pass
    [ "$code" = 0 ] || { result=FAIL; failed=1; }
  else
    result="FAIL (not run)"
    seconds=-
    failed=1
  fi
  printf '%-14s %-6s %s\n' "$name" "$result" "$seconds" | tee -a "$out/summary.txt"
done
echo "commit $(git rev-parse HEAD)$(git diff --quiet HEAD || echo ', with uncommitted changes')" | tee -a "$out/summary.txt"
exit $failed
