#!/usr/bin/env bash
# Worst paths of a level over draws of its grid
#
# Usage: scripts/grid_spread.sh [xbar_top|xbar_tile]
#
# Builds the level (the top on the current tile views) in work trees that
# differ in the grid script alone: the grid now, the same grid with its M5
# straps one and two sites further east, and the grid before its changes. Moving the M5
# straps by a site changes no track or via count, only where the via stacks
# under them fall, which is what the repair behind the clock tree reads from
# the grid. The three draws give the spread of the routed worst paths, and
# the grid before its changes is judged against that spread.
set -euo pipefail
level=${1:-xbar_top}
case "$level" in
  xbar_top) final=top-final; grid=top ;;
  xbar_tile) final=xbar_tile-final; grid=tile ;;
  *) echo "grid_spread: FAILED: give xbar_top or xbar_tile"; exit 1 ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${GRID_SPREAD_THREADS:-3}
default_work=$root/build/grid_spread
[ "$level" = xbar_tile ] && default_work=$root/build/grid_spread_tile
work=${GRID_SPREAD_WORK:-$default_work}
grid_commit=fec5563
site=0.054
variants="now east1 east2 before"

[ "$level" = xbar_top ] && for file in build/xbar_tile/views/xbar_tile.lef build/xbar_tile/views/xbar_tile_slow.lib \
  build/xbar_tile/views/xbar_tile_typical.lib build/xbar_tile/views/xbar_tile_fast.lib \
  build/xbar_tile/final/xbar_tile.gds; do
  [ -s "$file" ] || { echo "grid_spread: FAILED: $file is missing; run make xbar_tile-layout"; exit 1; }
done

if [ -z "${GRID_TIME_ONLY:-}" ] && [ -z "${GRID_COMPARE_ONLY:-}" ]; then
# Make the work trees
mkdir -p "$work"
git worktree prune
offset=$(sed -n "s/^add_pdn_stripe -grid $grid -layer M5 .*-offset \([0-9.]*\)$/\1/p" flow/$level/pdn.tcl)
[ -n "$offset" ] || { echo "grid_spread: FAILED: no M5 stripe with an offset in flow/$level/pdn.tcl"; exit 1; }
for variant in $variants; do
  tree=$work/$variant
  git worktree remove --force "$tree" 2>/dev/null || rm -rf "$tree"
  git worktree prune
  git worktree add --force --detach "$tree" HEAD > /dev/null
  case $variant in
    east1|east2)
      steps=${variant#east}
      moved=$(awk -v offset="$offset" -v steps="$steps" -v site="$site" 'BEGIN { printf "%.3f", offset + steps * site }')
      sed -i "s/^\(add_pdn_stripe -grid $grid -layer M5 .*-offset \)$offset$/\1$moved/" "$tree/flow/$level/pdn.tcl" ;;
    before)
      if [ "$level" = xbar_top ]; then
        git show "${grid_commit}^:flow/xbar_top/pdn.tcl" > "$tree/flow/xbar_top/pdn.tcl"
      else
        awk -f scripts/tile_grid_before.awk flow/xbar_tile/pdn.tcl > "$tree/flow/xbar_tile/pdn.tcl"
      fi ;;
  esac
  echo "grid_spread: $variant: $(git -C "$tree" diff --stat | tail -1)"
  if [ "$level" = xbar_top ]; then
    mkdir -p "$tree/build/xbar_tile/final"
    rsync -a build/xbar_tile/views "$tree/build/xbar_tile/"
    cp -p build/xbar_tile/final/xbar_tile.gds "$tree/build/xbar_tile/final/"
  fi
done
if [ "$(git -C "$work/east1" diff | grep -c "^+add_pdn_stripe -grid $grid -layer M5")" -ne 1 ]; then
  echo "grid_spread: FAILED: the M5 straps were not moved"; exit 1
fi

# Build all four side by side; the tile's views must be a minute old
sleep 61
for variant in $variants; do
  make -C "$work/$variant" --no-print-directory "$final" FLOW_THREADS="$threads" TOP_ROUTE_THREADS="$threads" \
    TILE_ROUTE_THREADS="$threads" \
    > "$work/$variant.log" 2>&1 &
done
failed=0
for job in $(jobs -p); do wait "$job" || failed=1; done
[ "$failed" -eq 0 ] || { echo "grid_spread: FAILED: a build failed, see $work/*.log"; exit 1; }

fi

figures=$work/figures.txt
if [ -z "${GRID_COMPARE_ONLY:-}" ]; then
# Time each by group
: > "$figures"
for variant in $variants; do
  tree=$work/$variant
  for mode in func shift; do
    for corner in SS FF; do
      view=""
      [ "$level" = xbar_top ] && view=$tree/build/xbar_top/tile/routed/xbar_tile_$([ $corner = SS ] && echo slow || echo fast).lib
      log=$work/groups_${variant}_${mode}_$corner.log
      echo "grid_spread: timing $variant, $mode at $corner"
      CHECK_LEVEL=$level CHECK_CORNER=$corner CHECK_MODE=$mode FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
        CHECK_NETLIST=$tree/build/$level/final/$level.v CHECK_SPEF=$tree/build/$level/final/$level.spef \
        CHECK_SDC=$tree/constraints/${level}_$mode.sdc CHECK_BLOCK_VIEW=$view \
        sta -no_splash -exit -threads 2 scripts/grid_groups.tcl > "$log" 2>&1 &
    done
  done
  failed=0
  for job in $(jobs -p); do wait "$job" || failed=1; done
  for mode in func shift; do
    for corner in SS FF; do
      log=$work/groups_${variant}_${mode}_$corner.log
      grep -q "^PASS: grid groups" "$log" || { tail -5 "$log"; echo "grid_spread: FAILED: timing $variant, $mode at $corner"; exit 1; }
      grep "^FIGURE" "$log" | sed "s/^FIGURE /$variant /" >> "$figures"
    done
  done
done

fi

# Compare the grid before its changes with the spread of the three draws
echo "grid_spread: worst slack in ps; spread is the largest less the smallest of the three draws of the grid now"
awk '
  { key = $3 " " $4 " " $5; value[$1, key] = $6; if (!(key in seen)) { seen[key] = 1; order[++count] = key } }
  END {
    printf "%-40s %8s %8s %8s %8s %8s %8s  %s\n", "mode check group", "now", "east1", "east2", "spread", "before", "change", "verdict"
    for (i = 1; i <= count; i++) {
      key = order[i]
      now = value["now", key]; east1 = value["east1", key]; east2 = value["east2", key]
      low = now; if (east1 < low) low = east1; if (east2 < low) low = east2
      high = now; if (east1 > high) high = east1; if (east2 > high) high = east2
      change = now - value["before", key]
      size = change < 0 ? -change : change
      verdict = size <= high - low + 0.05 ? "within the spread" : (change < 0 ? "lower beyond the spread" : "higher beyond the spread")
      printf "%-40s %8.1f %8.1f %8.1f %8.1f %8.1f %+8.1f  %s\n", key, now, east1, east2, high - low, value["before", key], change, verdict
    }
  }' "$figures" | tee "$work/comparison.txt"
echo "grid_spread: done"
