#!/usr/bin/env bash
# Every SystemVerilog file under the RTL folder must be in the file list, and every listed file must exist.
# Out-of-context harnesses (an ooc folder) are not part of the design.
set -euo pipefail

list=$1
folder=$2

missing=$(comm -23 <(find "$folder" -name '*.sv' -not -path '*/ooc/*' | sort) <(grep -v '^\s*#' "$list" | sed '/^\s*$/d' | sort))
stale=$(grep -v '^\s*#' "$list" | sed '/^\s*$/d' | while read -r file; do [ -f "$file" ] || echo "$file"; done)

if [ -n "$missing" ] || [ -n "$stale" ]; then
  [ -z "$missing" ] || printf 'check_filelist: not in %s: %s\n' "$list" $missing
  [ -z "$stale" ] || printf 'check_filelist: listed but missing: %s\n' $stale
  exit 1
fi
head -n 1 "$list" | grep -q 'l1tt_pkg.sv$' || { echo "check_filelist: $list must start with the package"; exit 1; }
echo "check_filelist: $(grep -c . "$list") files, package first"
