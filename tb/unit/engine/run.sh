#!/bin/sh
# Build and run the engine_slice unit testbench (Verilator, two jobs)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${ENGINE_TB_OUT:-$root/build/engine/tb}
engine=${ENGINE:-3}

python3 "$root/tb/unit/engine/make_tables.py" "$out/tables"

verilator --cc --exe --build -j 2 -Wall -Wno-UNUSEDPARAM --public-flat-rw -DL1TT_SIM \
  -GENGINE=$engine -GTABLE_DIR="\"$out/tables\"" \
  -CFLAGS "-O2 -DENGINE_NUMBER=$engine -I$root/tb/unit/engine" \
  --Mdir "$out/obj" --top-module engine_slice \
  "$root/rtl/common/l1tt_pkg.sv" "$root/rtl/engine/engine_port.sv" \
  "$root/rtl/engine/engine_calc.sv" "$root/rtl/engine/engine_slice.sv" \
  "$root/tb/unit/engine/tb_engine.cpp"

"$out/obj/Vengine_slice" +tables="$out/tables" "$@"
