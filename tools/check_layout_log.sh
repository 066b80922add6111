#!/usr/bin/env bash
# Layout log check
set -euo pipefail
logs=$1
shift

# Fail on any warning while the constraints were read: a name that matches
# nothing is only a warning to the timer
for stem in "$@"; do
  log=$logs/$stem.log
  echo "Checking $log for warnings while reading the constraints"
  test -s "$log" || { echo "FAILED: $log is missing or empty"; exit 1; }
  grep -q "^Constraints read" "$log" || { echo "FAILED: the constraints of $stem were not read to the end"; exit 1; }
  if sed -n '/^Reading constraints/,/^Constraints read/p' "$log" | grep -i -E "warning|error"; then
    echo "FAILED: the constraints of $stem left warnings"
    exit 1
  fi
done

# Fail on errors in any stage
if grep -l -E "^\[?ERROR|^Error" "$logs"/*.log; then
  echo "FAILED: errors in the layout logs"
  exit 1
fi
echo "Layout logs clean"
