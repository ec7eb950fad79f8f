#!/bin/sh
# Runs the unit testbench on copies of rtl/host with one planted fault each
# Every mutant must fail the testbench, and every fault must apply to exactly
# one line. RTL_DIR picks the copy of rtl/host that the faults go into, OUT_DIR
# the folder of the mutants, ONLY a list of fault numbers and JOBS how many
# mutants run at once. A fault shown to be equivalent stays in the list, marked
# as such.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
source=${RTL_DIR:-$root/rtl/host}
out=${OUT_DIR:-$root/build/host/mutants}
jobs=${JOBS:-3}
mkdir -p "$out"

python3 - "$source" "$out" <<'PY'
import os, shutil, sys
source, out = sys.argv[1], sys.argv[2]
faults = [
    ("host_counters.sv", "if (group_snapshot[G] || group_clear[G]) held <= pre;",
     "if (group_snapshot[G] || group_clear[G]) held <= pre + PART_W'(step);",
     "snapshot takes the value after its cycle's increment"),
    ("host_counters.sv", "if (value[48] || sum[48]) add_saturating", "if (value[48]) add_saturating",
     "counter wraps instead of saturating"),
    ("l1tt_host.sv", "8'(l1tt_pkg::COMMIT_BUSY_CYCLES - 1)", "8'(l1tt_pkg::COMMIT_BUSY_CYCLES - 2)",
     "commit busy one cycle short"),
    ("l1tt_host.sv", "(link_hit_select_1 & rx_in_reset_1) != '0", "rx_in_reset_1 != '0",
     "any rx reset refuses every link"),
    ("l1tt_host.sv", "remaining <= 5'(RESET_PULSE - 1);", "remaining <= 5'(RESET_PULSE - 2);",
     "reset pulses one cycle short"),
    ("l1tt_host.sv", "|| (hit_table_1 && pipe_in_reset_1)\n                    || (tx_type_hit_1",
     "|| (hit_table_1 && pipe_in_reset)\n                    || (tx_type_hit_1",
     "table refusal follows the reset state of the cycle after the request"),
    # equivalent: the top bit of the repeated 0x04 is zero, so the fault changes nothing
    ("host_spi.sv", "is_unknown ? load_value[39] : 1'b0", "1'b0",
     "equivalent: unknown command rotation left out at the load"),
    ("host_counters.sv", "snap_1     <= chosen_live && (chosen_snap || snapshot_0);",
     "snap_1     <= chosen_live && (chosen_snap || take_snapshot);",
     "snapshot strobe not delayed with the group registers"),
    ("host_spi.sv", "is_unknown ? shift_out[39] : 1'b0", "1'b0",
     "unknown command status sent once only"),
    ("l1tt_host.sv", "rb_rdata  <= ext_status_1 == STATUS_DONE ? ext_rdata_1 : '0;", "rb_rdata  <= ext_rdata_1;",
     "refused spy read passes the unit's data on"),
    ("host_spi.sv", "(to_ext ? EXT_WRITE_AT : WRITE_BITS)", "WRITE_BITS",
     "spy write status without its turnaround"),
    ("host_counters.sv", "group_select_0 <= GROUPS'(1) << sweep[INDEX_W-1:GROUP_W];",
     "group_select_0 <= GROUPS'(1) << sweep_0[INDEX_W-1:GROUP_W];",
     "group select one cycle behind the group registers"),
    ("host_spi.sv", "assign answer_status = ack ? ack_status : response_status;",
     "assign answer_status = response_status;",
     "write status misses an answer in its load cycle"),
    ("l1tt_host.sv", "{11'h0, tl_phase_2, 4'h0, tl_event_2}", "{11'h0, tl_phase_1, 4'h0, tl_event_1}",
     "TIMELINE read one cycle after the request cycle"),
    ("l1tt_host.sv", "write_link_2        <= ask_link_1 && (link_select_1 & rx_in_reset_1) == '0;",
     "write_link_2        <= ask_link_1;", "link write lands while its link is in reset"),
    ("l1tt_host.sv", "write_table_2       <= ask_table_1 && !pipe_in_reset_1 && !commit_busy_1;",
     "write_table_2       <= ask_table_1 && !pipe_in_reset_1;", "table write lands while the commit is busy"),
    ("l1tt_host.sv", "| part_3[4] | part_3[5] | part_3[6]", "| part_3[4] | part_3[5]",
     "global words left out of the read"),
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

# Verilator runs all three builds of the bench in a few minutes.
run_one() {
  folder=$1
  SIMULATORS=verilator LINT=0 RTL_DIR="$folder" OUT_DIR="$folder/run" "$root/tb/unit/host/run.sh" \
    > "$folder/run.txt" 2>&1 && echo pass > "$folder/result" || echo fail > "$folder/result"
}

running=0
for folder in $(cat "$out/made.txt"); do
  rm -f "$folder/result"
  run_one "$folder" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait
    running=0
  fi
done
wait

missed=0
for folder in $(cat "$out/made.txt"); do
  what=$(cat "$folder/fault.txt")
  case $(cat "$folder/result" 2>/dev/null || echo none) in
    pass)
      case $what in
        equivalent:*) echo "listed: $(basename "$folder") $what" ;;
        *) echo "MISSED: $(basename "$folder") $what"; missed=1 ;;
      esac
      ;;
    fail)
      if grep -q "not built" "$folder/run.txt"; then
        echo "DOES NOT BUILD: $(basename "$folder") $what"
        missed=1
        continue
      fi
      checks=$(cat "$folder"/run/*.log 2>/dev/null | grep -c -E "FAIL at|Error" || true)
      echo "caught: $(basename "$folder") $what ($checks failed checks or assertions)"
      ;;
    *)
      echo "NOT RUN: $(basename "$folder") $what"
      missed=1
      ;;
  esac
done
exit $missed
