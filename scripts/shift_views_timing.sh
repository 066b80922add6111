#!/usr/bin/env bash
# Shift timing of the top on the tile's views
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
: "${CHECK_LEVEL:?}" "${CHECK_BLOCK:?}" "${CHECK_TIMER:?}"
model=${CHECK_MODEL:-view}
corners=${CHECK_CORNERS:-SS FF}
out=${CHECK_OUT:-build/checks/shift_views}/$model
rm -rf "$out"
mkdir -p "$out"

# Time each corner in a session of its own
failures=0
for corner in $corners; do
  lib_variable=CHECK_BLOCK_LIB_$corner
  log=$out/$corner.log
  echo "shift_views: $model at $corner, log in $log"
  CHECK_MODEL=$model CHECK_CORNER=$corner CHECK_BLOCK_LIB=${!lib_variable:-} \
    $CHECK_TIMER scripts/shift_views_timing.tcl 2>&1 | tee "$log" | grep --line-buffered "^shift_views: " | grep --line-buffered -v " pin "
  status=${PIPESTATUS[0]}
  verdict=$(grep -E "^(PASS|FAIL): shift timing" "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [[ $verdict != PASS* ]]; then
    [ -n "$verdict" ] || { tail -n 5 "$log"; verdict="FAIL: no verdict, status $status"; }
    echo "shift_views: $verdict"
    failures=$((failures + 1))
  fi
done

# Summarize every corner
echo "shift_views: model  corner  top_setup  top_hold  pins_setup  pins_hold  (ps)"
awk '/^shift_views: result /{printf "shift_views: %-6s %-6s %10s %9s %11s %10s\n", $3, $4, $7, $9, $12, $14}' "$out"/*.log
results=$(cat "$out"/*.log | grep -c "^shift_views: result ")
expected=$(echo $corners | wc -w)
if [ "$failures" -gt 0 ] || [ "$results" -ne "$expected" ]; then
  echo "FAIL: shift timing of $CHECK_LEVEL on $CHECK_BLOCK $model, $failures of $expected runs failed"
  exit 1
fi
echo "PASS: shift timing of $CHECK_LEVEL on $CHECK_BLOCK $model, $expected runs without negative slack"
