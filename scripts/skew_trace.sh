#!/usr/bin/env bash
# Trace of the top's own-flop skew from release 1.1 to release 1.2
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

old_commit=${SKEW_OLD_COMMIT:-d99d756}
new_commit=${SKEW_NEW_COMMIT:-04002cd}
threads=${FLOW_THREADS:-8}
work=$root/build/skew_trace
results=orfs/results/asap7/xbar_top/base
mkdir -p "$work"

# Print the command with which a tree's make runs the top's flow
flow_command() {
  make -s --no-print-directory -C "$1" --eval "skew-trace-flow: ; \$(info \$($2))" skew-trace-flow \
    FLOW_THREADS="$threads" 2>/dev/null | head -1
}

# Build both releases' tiles and tops
for release in old new; do
  commit=${release}_commit
  tree=$work/$release
  echo "skew_trace: $release release, commit ${!commit}"
  git worktree remove --force "$tree" 2>/dev/null || rm -rf "$tree"
  git worktree prune
  git worktree add --force --detach "$tree" "${!commit}" > /dev/null
  { make -C "$tree" --no-print-directory xbar_tile-layout FLOW_THREADS="$threads" \
      && sleep 61 \
      && make -C "$tree" --no-print-directory top-layout FLOW_THREADS="$threads"; } > "$work/$release.log" 2>&1 \
    || { tail -20 "$work/$release.log"; echo "skew_trace: FAILED: the $release release did not build"; exit 1; }
done
old_views=$work/old/build/xbar_top/tile/routed
new_views=$work/new/build/xbar_top/tile/routed

# Run stages of one release's flow from another's databases, on either
# release's tile views: NAME FLOW_RELEASE START_RELEASE VIEWS_RELEASE STAGES...
swap() {
  local name=$1 flow_tree=$2 placement_from=$3 views_release=$4
  local views=$work/$4/build/xbar_top/tile/routed
  shift 4
  local home=$work/$name/orfs
  rm -rf "$work/$name"
  mkdir -p "$home/results/asap7/xbar_top/base"
  for file in "$work/$placement_from/build/xbar_top/$results"/{1_synth,2_*,3_place}.* \
    "$work/$placement_from/build/xbar_top/$results/power_sources.toml"; do
    [ -e "$file" ] && cp -p "$file" "$home/results/asap7/xbar_top/base/"
  done
  local command
  command=$(flow_command "$work/$flow_tree" TOP_FLOW)
  echo "skew_trace: $name: flow of the $flow_tree release from the $placement_from release's databases, tile views of the $views_release release"
  for stage in "$@"; do
    eval "$command WORK_HOME=$home TOP_TILE_LEF=$views/xbar_tile.lef TOP_TILE_LIB=$views/xbar_tile_slow.lib \
      TOP_TILE_FAST_LIB=$views/xbar_tile_fast.lib TOP_TILE_TYPICAL_LIB=$views/xbar_tile_typical.lib \
      TOP_TILE_GDS=$views/xbar_tile.gds XBAR_TOP_POWER_SOURCES=$home/results/asap7/xbar_top/base/power_sources.toml \
      $stage" >> "$work/$name.log" 2>&1 \
      || { tail -20 "$work/$name.log"; echo "skew_trace: FAILED: $name stopped in $stage"; exit 1; }
  done
}

# A: the old placement with the new tile views; B: the reverse
swap views_new old old new "CORNERS='slow fast' NUM_CORES=$threads do-4_1_cts"
swap views_old old new old "CORNERS='slow fast' NUM_CORES=$threads do-4_1_cts"

# C: the new netlist and floorplan placed without the new repair setting
swap no_repair_setting new new new \
  "TOP_REPAIR_SETTINGS= NUM_CORES=4 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp" \
  "TOP_REPAIR_SETTINGS= NUM_CORES=$threads do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc" \
  "TOP_REPAIR_SETTINGS= CORNERS='slow fast' NUM_CORES=$threads do-4_1_cts"

# Arrivals in shift at SS on each tree as built
measure() {
  local name=$1 database=$2 views=$3
  local command
  command=$(flow_command "$work/new" TOP_FLOW)
  eval "$command WORK_HOME=$work/measure run RUN_SCRIPT=$root/scripts/clock_spread.tcl RUN_LOG_NAME_STEM=spread_$name \
    SPREAD_DB=$database SPREAD_TILE_LIB=$views/xbar_tile_slow.lib SPREAD_SDC=$root/constraints/xbar_top_shift.sdc \
    SPREAD_OUT=$work/spread_$name.txt" > "$work/measure_$name.log" 2>&1 \
    || { tail -20 "$work/measure_$name.log"; echo "skew_trace: FAILED: no arrivals for $name"; exit 1; }
}
measure old "$work/old/build/xbar_top/$results/4_1_cts.odb" "$old_views"
measure new "$work/new/build/xbar_top/$results/4_1_cts.odb" "$new_views"
measure views_new "$work/views_new/orfs/results/asap7/xbar_top/base/4_1_cts.odb" "$new_views"
measure views_old "$work/views_old/orfs/results/asap7/xbar_top/base/4_1_cts.odb" "$old_views"
measure no_repair_setting "$work/no_repair_setting/orfs/results/asap7/xbar_top/base/4_1_cts.odb" "$new_views"

# Netlists of the two releases
if cmp -s "$work/old/build/xbar_top/synth/xbar_top.v" "$work/new/build/xbar_top/synth/xbar_top.v"; then
  echo "skew_trace: the two releases synthesize the same top netlist"
else
  echo "skew_trace: the two releases synthesize different top netlists from the same RTL"
fi

echo "skew_trace: clock arrival (ps) at the top's own flops in shift at SS, as the tree stage left them"
python3 scripts/clock_spread.py --ring-flops 203 \
  old="$work/spread_old.txt" new="$work/spread_new.txt" views_new="$work/spread_views_new.txt" \
  views_old="$work/spread_views_old.txt" no_repair_setting="$work/spread_no_repair_setting.txt" \
  | tee "$work/spread.txt"
for release in old new; do
  echo "skew_trace: test clock mux of the $release release, routed"
  python3 scripts/clock_subtree.py "$work/$release/build/xbar_top/final/xbar_top.def" > "$work/subtree_$release.txt" 2>&1 \
    || { cat "$work/subtree_$release.txt"; echo "skew_trace: FAILED: no tree read from the $release release"; exit 1; }
  cat "$work/subtree_$release.txt"
done
echo "skew_trace: done"
