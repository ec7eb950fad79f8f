#!/bin/sh
# Runs the unit testbench on copies of rtl/host with one planted fault each
# Every mutant must fail the testbench, and every fault must apply. RTL_DIR
# picks the copy of rtl/host that the faults go into, ONLY a list of fault
# numbers. A fault shown to be equivalent stays in the list, marked as such.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
source=${RTL_DIR:-$root/rtl/host}
out=$root/build/host/mutants
mkdir -p "$out"

python3 - "$source" "$out" <<'PY'
import os, shutil, sys
source, out = sys.argv[1], sys.argv[2]
faults = [
    ("host_counters.sv", "copy <= {overflow, value};", "copy <= {overflow, sum[47:0]};",
     "snapshot takes the value after its cycle's increment"),
    ("host_counters.sv", "chosen[47:0] | {48{chosen[48]}}", "chosen[47:0]",
     "counter wraps instead of saturating"),
    ("l1tt_host.sv", "8'(l1tt_pkg::COMMIT_BUSY_CYCLES - 1)", "8'(l1tt_pkg::COMMIT_BUSY_CYCLES - 2)",
     "commit busy one cycle short"),
    ("l1tt_host.sv", "unit_in_reset = rx_in_reset[link];", "unit_in_reset = |rx_in_reset;",
     "any rx reset refuses every link"),
    ("l1tt_host.sv", "remaining <= 5'(RESET_PULSE);", "remaining <= 5'(RESET_PULSE - 1);",
     "reset pulses one cycle short"),
    ("l1tt_host.sv", "assign active_bank = bank ^ flip;", "assign active_bank = bank;",
     "bank flip seen one cycle late"),
    # equivalent: the top bit of the repeated 0x04 is zero, so the fault changes nothing
    ("host_spi.sv", "is_unknown ? load_value[39] : 1'b0", "1'b0",
     "equivalent: unknown command rotation left out at the load"),
    ("host_counters.sv", "if (counter_snapshot) copy", "if (snapshot) copy",
     "snapshot strobe not delayed with the increments"),
    ("host_spi.sv", "is_unknown ? shift_out[39] : 1'b0", "1'b0",
     "unknown command status sent once only"),
]
only = os.environ.get("ONLY", "").split()
made = []
for number, (name, old, new, what) in enumerate(faults):
    if only and str(number) not in only:
        continue
    folder = f"{out}/m{number}"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder)
    made.append(folder)
    path = f"{folder}/{name}"
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"fault {number} ({what}) does not apply to {name}")
    open(path, "w").write(text.replace(old, new))
    open(f"{folder}/fault.txt", "w").write(what + "\n")
open(f"{out}/made.txt", "w").write("\n".join(made) + "\n")
PY

missed=0
for folder in $(cat "$out/made.txt"); do
  what=$(cat "$folder/fault.txt")
  if SIMULATORS=icarus LINT=0 RTL_DIR="$folder" OUT_DIR="$folder/run" "$root/tb/unit/host/run.sh" > "$folder/run.txt" 2>&1; then
    case $what in
      equivalent:*) echo "listed: $(basename "$folder") $what" ;;
      *) echo "MISSED: $(basename "$folder") $what"; missed=1 ;;
    esac
  else
    echo "caught: $(basename "$folder") $what ($(grep -c 'FAIL at' "$folder"/run/*.log | awk -F: '{s += $2} END {print s}') failed checks)"
  fi
done
exit $missed
