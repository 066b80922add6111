#!/usr/bin/env bash
# Flat timing in every mode and corner
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
: "${CHECK_LEVEL:?}" "${CHECK_BLOCK:?}" "${CHECK_TIMER:?}"
modes=${CHECK_MODES:-func shift}
corners=${CHECK_CORNERS:-SS FF}
out=${CHECK_OUT:-build/checks}/flat_timing/$CHECK_LEVEL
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
      echo "flat_timing: $1 changed while the inputs were copied"
      return 1
    fi
    shift 2
  done
}
snapshot CHECK_NETLISTS CHECK_SPEF_SS CHECK_SPEF_FF CHECK_BLOCK_SPEF_SS CHECK_BLOCK_SPEF_FF || { echo "FAIL: flat timing of $CHECK_LEVEL, its inputs changed during the copy"; exit 1; }

# Time each mode at each corner in a session of its own
failures=0
for mode in $modes; do
  for corner in $corners; do
    spef_variable=CHECK_SPEF_$corner
    block_spef_variable=CHECK_BLOCK_SPEF_$corner
    log=$out/${mode}_$corner.log
    echo "flat_timing: $mode at $corner, log in $log"
    CHECK_MODE=$mode CHECK_CORNER=$corner \
      CHECK_SDC=constraints/${CHECK_LEVEL}_$mode.sdc \
      CHECK_SPEF=${!spef_variable:-} CHECK_BLOCK_SPEF=${!block_spef_variable:-} \
      $CHECK_TIMER scripts/flat_timing.tcl 2>&1 | tee "$log" | grep --line-buffered "^flat_timing: "
    status=${PIPESTATUS[0]}
    verdict=$(grep -E "^(PASS|FAIL): flat timing" "$log" | tail -n 1)
    if [ "$status" -ne 0 ] || [[ $verdict != PASS* ]]; then
      [ -n "$verdict" ] || { tail -n 5 "$log"; verdict="FAIL: no verdict, status $status"; }
      echo "flat_timing: $verdict"
      failures=$((failures + 1))
    fi
  done
done

# Summarize every mode and corner
echo "flat_timing: mode   corner  setup_wns  setup_tns   hold_wns   hold_tns   (ps)"
awk '/^flat_timing: result /{printf "flat_timing: %-6s %-6s %10s %10s %10s %10s\n", $3, $4, $6, $8, $10, $12}' "$out"/*.log
results=$(cat "$out"/*.log | grep -c "^flat_timing: result ")
expected=$(( $(echo $modes | wc -w) * $(echo $corners | wc -w) ))
if [ "$failures" -gt 0 ] || [ "$results" -ne "$expected" ]; then
  echo "FAIL: flat timing of $CHECK_LEVEL, $failures of $expected runs failed"
  exit 1
fi
echo "PASS: flat timing of $CHECK_LEVEL, $expected runs without negative slack"
