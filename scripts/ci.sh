#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
threads=${CI_THREADS:-4}

# The top's mutants are the longest step, so they get twice the threads
# where the machine has them
mutant_threads=$((threads * 2))
[ "$(nproc)" -ge $((threads * 4)) ] || mutant_threads=$threads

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

# Release 2.0 builds from the base tree, a copy of the checkout with the
# patched rtl/ and tb/, which every group below reads
tree=build/base2/tree
tree_make() {
  make --no-print-directory -C "$tree" XBAR_BASE2=1 FLOW_THREADS="$threads" "$@"
}
run_step base2_tree make --no-print-directory base2-tree

# function checks of the tile, the function tests of the tree and the
# checks that must refuse bad inputs
tile_checks() {
  run_step tile_function signoff run signoff/xbar_tile_base2.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_tile_function
  run_step base2_tests make --no-print-directory base2-tests
  run_step base2_tests_release14 make --no-print-directory base2-tests-release14
  run_step base2_tests_release20 make --no-print-directory base2-tests-release20
  run_step base2_xstate make --no-print-directory base2-xstate
  run_step upset_bench make --no-print-directory upset
  run_step ir_map_rejects make --no-print-directory ir-map-rejects
  run_step tile_id_ties_rejects make --no-print-directory tile-id-ties-rejects
  run_step activity_toggle_rejects make --no-print-directory activity-toggle-rejects
  run_step abstract_rejects make --no-print-directory abstract-check-rejects
  run_step spare_check_rejects make --no-print-directory spare-check-rejects
  run_step copy_check_rejects make --no-print-directory copy-check-rejects
  run_step trim_model make --no-print-directory trim-model-test
  run_step earlier_configs bash -c 'for config in signoff/xbar_tile.toml signoff/xbar_top.toml signoff/xbar_tile_eco1.toml signoff/xbar_top_eco1.toml signoff/xbar_top_trim.toml; do signoff validate "$config" || exit 1; done'
}

# The top's coverage and its mutants run apart, because the mutants alone
# take most of a trial
top_coverage() {
  run_step top_function signoff run signoff/xbar_top_base2.toml --only lock,design,bench,coverage -j "$threads" --out build/signoff/ci_top_function
}
top_mutants() {
  run_step top_mutants signoff run signoff/xbar_top_base2.toml --only mutants -j "$mutant_threads" --out build/signoff/ci_top_mutants
}

# tile flow through global placement, then proofs and constraint checks, and
# the top placed around the routed tile
layout_checks() {
  run_step tile_place tree_make tile-place
  run_step tile_copy_check make --no-print-directory copy-check COPY_NETLIST="$tree/build/xbar_tile/synth/xbar_tile.v"
  run_step tile_equivalence tree_make xbar_tile-equivalence
  run_step tile_floorplan tree_make tile-check-floorplan
  run_step tile_early signoff run signoff/xbar_tile_base2.toml --early "$tree/build/xbar_tile/orfs/results/asap7/xbar_tile/base/xbar_tile_placed.def"
  run_step tile_layout tree_make xbar_tile-layout

  # Let the tile's views age past the minute in which the top refuses them
  # as still being written.
  sleep 61
  run_step top_place tree_make top-check
  run_step top_copy_check make --no-print-directory copy-check COPY_NETLIST="$tree/build/xbar_top/synth/xbar_top.v" \
    COPY_MACRO_LIBS="$tree/build/xbar_top/tile/routed/xbar_tile_slow.lib"
  run_step top_early signoff run signoff/xbar_top_base2.toml --early "$tree/build/xbar_top/orfs/results/asap7/xbar_top/base/xbar_top_placed.def"
}

pids=()
for group in tile_checks top_coverage top_mutants layout_checks; do
  "$group" &
  pids+=($!)
done
wait "${pids[@]}"

passed=$(grep -l PASS "$log_dir"/*.verdict 2>/dev/null | wc -l)
failed=$(grep -l FAIL "$log_dir"/*.verdict 2>/dev/null | wc -l)
echo "ci: verdicts"
for verdict in "$log_dir"/*.verdict; do
  echo "  $(basename "$verdict" .verdict): $(cat "$verdict")"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
