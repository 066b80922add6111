#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
threads=${CI_THREADS:-4}

# Every step builds at the same thread count, which the stages' keys hold
export FLOW_THREADS=$threads

# run one named step, log it, and record its verdict
run_step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "ci: start $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "PASS" >"$log_dir/$name.verdict"
    echo "ci: pass  $name ($((SECONDS - started)) s)"
  else
    echo "FAIL" >"$log_dir/$name.verdict"
    echo "ci: FAIL  $name ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# function checks of both levels
function_checks() {
  run_step tile_function signoff run signoff/xbar_tile.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_tile_function
  run_step upset_bench make --no-print-directory upset
  run_step xstate make --no-print-directory xstate
  run_step ir_map_rejects make --no-print-directory ir-map-rejects
  run_step tile_id_ties_rejects make --no-print-directory tile-id-ties-rejects
  run_step activity_toggle_rejects make --no-print-directory activity-toggle-rejects
  run_step abstract_rejects make --no-print-directory abstract-check-rejects
  run_step top_function signoff run signoff/xbar_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_top_function
}

# ECO 1 on its patched copies: sign-off's bench at both levels, then the onset
# tests and the four-state run, which need the simulator's own runs. They run
# beside the other two groups, so that CI takes no longer.
eco1_checks() {
  run_step eco1_sources make --no-print-directory eco1-sources
  run_step eco1_tile_bench signoff run signoff/xbar_tile_eco1.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_eco1_tile_bench
  run_step eco1_top_bench signoff run signoff/xbar_top_eco1.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_eco1_top_bench
  run_step eco1_tests make --no-print-directory eco1-tests
  run_step eco1_xstate make --no-print-directory eco1-xstate
  run_step trim_model make --no-print-directory trim-model-test
  run_step trim_config signoff validate signoff/xbar_top_trim.toml
}

# tile flow through global placement, then proofs and constraint checks
layout_checks() {
  run_step tile_place make --no-print-directory tile-place FLOW_THREADS="$threads"
  run_step tile_equivalence make --no-print-directory xbar_tile-equivalence
  run_step tile_floorplan make --no-print-directory tile-check-floorplan
  run_step tile_early make --no-print-directory tile-early
  run_step tile_layout make --no-print-directory xbar_tile-layout FLOW_THREADS="$threads"

  # Let the tile's views age past the minute in which the top refuses them
  # as still being written.
  sleep 61
  run_step top_place make --no-print-directory top-check FLOW_THREADS="$threads"
  run_step top_early make --no-print-directory top-early-placed
}

function_checks &
function_pid=$!
layout_checks &
layout_pid=$!
eco1_checks &
eco1_pid=$!
wait $function_pid $layout_pid $eco1_pid

passed=$(grep -l PASS "$log_dir"/*.verdict 2>/dev/null | wc -l)
failed=$(grep -l FAIL "$log_dir"/*.verdict 2>/dev/null | wc -l)
echo "ci: verdicts"
for verdict in "$log_dir"/*.verdict; do
  echo "  $(basename "$verdict" .verdict): $(cat "$verdict")"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
