#!/usr/bin/env bash
# Run a check on a bad input and pass only if it fails with every expected message
set -uo pipefail

expect=$1
shift

output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output" | sed 's/^/  | /'

if [ "$status" -eq 0 ]; then
  echo "expect_fail: '$*' passed on a bad input"
  exit 1
fi
if [ "$status" -ge 126 ]; then
  echo "expect_fail: '$*' could not run (status $status)"
  exit 1
fi

missed=0
while IFS= read -r line; do
  [ -n "$line" ] || continue
  if ! grep -qF -- "$line" <<< "$output"; then
    echo "expect_fail: missing expected failure: $line"
    missed=1
  fi
done < "$expect"
[ "$missed" -eq 0 ] || exit 1
echo "expect_fail: failed as expected with all $(grep -c . "$expect") messages of $expect"
