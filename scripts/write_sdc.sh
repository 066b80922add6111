#!/usr/bin/env bash
# Standalone constraints of a level, written and compared
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
: "${CHECK_LEVEL:?}" "${CHECK_TIMER:?}" "${CHECK_NETLIST:?}" "${CHECK_SPEF:?}" "${CHECK_OUT:?}"
modes=${CHECK_MODES:-func shift}
corners=${CHECK_CORNERS:-SS FF}
logs=${CHECK_LOGS:-build/checks/write_sdc/$CHECK_LEVEL}
rm -rf "$logs"
mkdir -p "$logs" "$CHECK_OUT"

# Run one timer session: $1 step, $2 corner, $3 constraints, $4 log, $5 file to write
session() {
  local macros=""
  [ "$2" = SS ] && macros=${CHECK_MACRO_LIBS_SS:-}
  [ "$2" = FF ] && macros=${CHECK_MACRO_LIBS_FF:-}
  CHECK_STEP=$1 CHECK_CORNER=$2 CHECK_SDC=$3 CHECK_WRITTEN=${5:-} CHECK_MACRO_LIBS=$macros \
    $CHECK_TIMER scripts/write_sdc.tcl > "$4" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "^PASS: " "$4"; then
    tail -n 5 "$4"
    return 1
  fi
}

# The port budgets count from a register chosen at each corner, so a file is
# written for each corner and timed against the original there
failures=0
for mode in $modes; do
  original=${CHECK_SOURCE_SDC:-constraints/${CHECK_LEVEL}_$mode.sdc}
  for corner in $corners; do
    suffix=""
    [ "$corner" = SS ] || suffix=_$(echo "$corner" | tr A-Z a-z)
    written=${CHECK_CANDIDATE:-$CHECK_OUT/${CHECK_LEVEL}_$mode$suffix.sdc}
    prefix=$logs/${mode}_$corner

    # Write the constraints, unless a written file is given to be checked
    if [ -n "${CHECK_CANDIDATE:-}" ]; then
      echo "write_sdc: $mode $corner: checking $written"
    else
      echo "write_sdc: $mode $corner: writing $written from $original"
      session write "$corner" "$original" "${prefix}_write.log" "$written" || { echo "FAIL: $written not written"; exit 1; }
    fi

    # Refuse any sourced file or helper procedure
    helpers=$(grep -nE '^\s*(source|proc)\s|at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff' "$written")
    if [ -n "$helpers" ]; then
      echo "$helpers" | head -n 5 | sed 's/^/write_sdc: helper line: /'
      echo "write_sdc: $mode $corner: $written still needs the sign-off helper"
      failures=$((failures + 1))
      continue
    fi

    # Time the original and the written constraints, each in a fresh session
    for kind in original written; do
      file=$original
      [ $kind = written ] && file=$written
      log=${prefix}_$kind.log
      if ! session time "$corner" "$file" "$log"; then
        echo "write_sdc: $mode $corner: the $kind constraints were not timed, log in $log"
        failures=$((failures + 1))
        continue
      fi
      # Judge only what the timer said from reading the constraints on
      if [ $kind = written ] && awk -v start="write_sdc: reading $file" 'seen; $0 == start { seen = 1 }' "$log" \
          | grep -E "^(Error|Warning|\[(ERROR|WARNING))" > "$log.messages"; then
        sed 's/^/write_sdc: read message: /' "$log.messages" | head -n 5
        echo "write_sdc: $mode $corner: the written constraints were not read cleanly"
        failures=$((failures + 1))
      fi
    done
    before=$(grep "^write_sdc: result" "${prefix}_original.log" 2>/dev/null | cut -d' ' -f4-)
    after=$(grep "^write_sdc: result" "${prefix}_written.log" 2>/dev/null | cut -d' ' -f4-)
    echo "write_sdc: $mode $corner original: ${before:-none}"
    echo "write_sdc: $mode $corner written:  ${after:-none}"
    if [ -z "$before" ] || [ "$before" != "$after" ]; then
      echo "write_sdc: $mode $corner: the slack differs"
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -gt 0 ]; then
  echo "FAIL: standalone constraints of $CHECK_LEVEL, $failures problems"
  exit 1
fi
echo "PASS: standalone constraints of $CHECK_LEVEL in $CHECK_OUT"
