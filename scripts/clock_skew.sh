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
