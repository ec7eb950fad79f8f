#!/bin/sh
# Build and run the engine_slice unit testbenches with Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${ENGINE_TB_OUT:-$root/build/engine/tb}
# ENGINE picks the engine (0 to 12), JOBS the compile jobs
engine=${ENGINE:-3}
sources="$root/rtl/common/l1tt_pkg.sv $root/rtl/engine/engine_port.sv
  $root/rtl/engine/engine_calc.sv $root/rtl/engine/engine_slice.sv"

# directed cases and random events against the step reference
python3 "$root/tb/unit/engine/make_tables.py" "$out/tables"
verilator --cc --exe --build -j ${JOBS:-2} -Wall -Wno-UNUSEDPARAM --public-flat-rw -DL1TT_SIM \
  -GENGINE=$engine -GTABLE_DIR="\"$out/tables\"" \
  -CFLAGS "-O2 -DENGINE_NUMBER=$engine -I$root/tb/unit/engine" \
  --Mdir "$out/obj" --top-module engine_slice $sources "$root/tb/unit/engine/tb_engine.cpp"
"$out/obj/Vengine_slice" +tables="$out/tables" "$@"

# a wrong arrival step in the reference and a copy on the wrong step of its bus must both fail
for pair in "+mutate=parity:FAIL event" "+misdrive:FAIL event .* bus [0-2] in step [0-9]* carries link"; do
  option=${pair%%:*}
  message=${pair#*:}
  log=$out/mutate_${option#+}.log
  if "$out/obj/Vengine_slice" +tables="$out/tables" +events=6 "$option" >"$log" 2>&1; then
    tail -3 "$log"
    echo "FAIL $option: the bench passed"
    exit 1
  fi
  if ! grep -q "$message" "$log"; then
    tail -5 "$log"
    echo "FAIL $option: no line matching '$message'"
    exit 1
  fi
  echo "PASS $option caught: $(grep -c '^FAIL event' "$log") failure lines, $(tail -2 "$log" | head -1)"
done

# forced collisions, each must stop on the assertion of its own memory
for pair in "window:window table" "invdr:inverse dr table" "inner:inner copy" "outer:outer store"; do
  name=${pair%%:*}
  message="${pair#*:} read and write on address"
  log=$out/collide_$name.log
  "$out/obj/Vengine_slice" +tables="$out/tables" +collide="$name" >"$log" 2>&1 || true
  if ! grep -q "Assertion failed.*$message" "$log"; then
    tail -5 "$log"
    echo "FAIL collision $name: no '$message' assertion"
    exit 1
  fi
  echo "PASS collision $name: $(grep -m1 -o "engine [0-9].*$message.*" "$log")"
done

# generated events against the bit-exact model, with the default tables
library="$root/build/model/libl1tt_model.a"
if [ ! -f "$library" ]; then
  echo "FAIL: $library is missing (make -C model lib)"
  exit 1
fi
verilator --cc --exe --build -j ${JOBS:-2} -Wall -Wno-UNUSEDPARAM --public-flat-rw -DL1TT_SIM \
  -GENGINE=$engine -GTABLE_DIR="\"$root/rtl/tables\"" \
  -CFLAGS "-O2 -DENGINE_NUMBER=$engine -I$root/tb/unit/engine -I$root/model/include" \
  -LDFLAGS "$library" \
  --Mdir "$out/obj_model" --top-module engine_slice $sources "$root/tb/unit/engine/tb_model.cpp"
"$out/obj_model/Vengine_slice" +tables="$root/rtl/tables" "$@"

# four-state check in Icarus: no unknown output after reset
iverilog -g2012 -o "$out/xcheck.vvp" -P tb_xcheck.TABLE_DIR="\"$root/rtl/tables\"" \
  $sources "$root/tb/unit/engine/tb_xcheck.sv"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q '^PASS$' "$out/xcheck.log"
