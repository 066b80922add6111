#!/usr/bin/env bash
# Clock skew at every corner
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
: "${CHECK_LEVEL:?}" "${CHECK_TIMER:?}"
corners=${CHECK_CORNERS:-SS FF}
out=${CHECK_OUT:-build/checks}/clock_skew/$CHECK_LEVEL
rm -rf "$out"
mkdir -p "$out"

# Copy the layout inputs first, so that a level rebuilt during the run cannot
# mix two of its layouts. A missing file is left for the check to report.
snapshot() {
  local name file copy copies
  local copied=()
  mkdir -p "$out/inputs"
  for name in "$@"; do
    copies=""
    for file in ${!name:-}; do
      if [ -f "$file" ]; then
        copy=$out/inputs/$(echo "$file" | tr / _)
        cp -p "$file" "$copy"
        copied+=("$file" "$copy")
        file=$copy
      fi
      copies="$copies $file"
    done
    export "$name=${copies# }"
  done
  set -- "${copied[@]}"
  while [ $# -gt 0 ]; do
    if [ "$1" -nt "$2" ]; then
      echo "clock_skew: $1 changed while the inputs were copied"
      return 1
    fi
    shift 2
  done
}
snapshot CHECK_DESIGN CHECK_NETLISTS CHECK_SPEF_SS CHECK_SPEF_FF CHECK_BLOCK_SPEF_SS CHECK_BLOCK_SPEF_FF || { echo "FAIL: clock skew of $CHECK_LEVEL, its inputs changed during the copy"; exit 1; }

# Measure each corner in a session of its own
failures=0
for corner in $corners; do
  spef_variable=CHECK_SPEF_$corner
  block_spef_variable=CHECK_BLOCK_SPEF_$corner
  log=$out/$corner.log
  echo "clock_skew: $corner, log in $log"
  CHECK_CORNER=$corner CHECK_SPEF=${!spef_variable:-} CHECK_BLOCK_SPEF=${!block_spef_variable:-} \
    $CHECK_TIMER scripts/clock_skew.tcl 2>&1 | tee "$log" | grep --line-buffered "^clock_skew: "
  status=${PIPESTATUS[0]}
  verdict=$(grep -E "^(PASS|FAIL): clock skew" "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [[ $verdict != PASS* ]]; then
    [ -n "$verdict" ] || { tail -n 5 "$log"; verdict="FAIL: no verdict, status $status"; }
    echo "clock_skew: $corner: $verdict"
    failures=$((failures + 1))
  fi
done

count=$(echo $corners | wc -w)
if [ "$failures" -gt 0 ]; then
  echo "FAIL: clock skew of $CHECK_LEVEL, $failures of $count corners failed"
  exit 1
fi
echo "PASS: clock skew of $CHECK_LEVEL at $count corners"
