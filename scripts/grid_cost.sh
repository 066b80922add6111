#!/usr/bin/env bash
# Two grids on one placement
#
# Usage: scripts/grid_cost.sh xbar_tile|xbar_top
#
# Takes the level's database after the repair behind the clock tree, swaps
# its grid for the grid before its changes in one work tree and rebuilds the
# current grid in another, routes both with the same steps, and times both by
# group in both modes, setup at SS and hold at FF. Only the straps and vias
# differ between the two, so the difference is what they cost the routes.
set -euo pipefail
level=${1:-}
case "$level" in
  xbar_tile) cts=xbar_tile-cts; swap=xbar_tile-grid-swap; final=xbar_tile-final ;;
  xbar_top) cts=top-cts; swap=top-grid-swap; final=top-final ;;
  *) echo "grid_cost: FAILED: give xbar_tile or xbar_top"; exit 1 ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
threads=${GRID_COST_THREADS:-4}
work=$root/build/grid_cost/$level
results=build/$level/orfs/results/asap7/$level/base
grid_commit=fec5563

# Need the level's repaired tree, and for the top the tile's views
needed="$results/4_cts.odb build/$level/keys/cts.key"
if [ "$level" = xbar_top ]; then
  needed="$needed build/xbar_tile/views/xbar_tile.lef build/xbar_tile/final/xbar_tile.gds build/xbar_top/tile/routed/xbar_tile_slow.lib"
fi
for file in $needed; do
  [ -s "$file" ] || { echo "grid_cost: FAILED: $file is missing; build the level through its clock tree first"; exit 1; }
done

# Write the grid before its changes next to the current one
before_grid() {
  local tree=$1
  if [ "$level" = xbar_top ]; then
    git show "${grid_commit}^:flow/xbar_top/pdn.tcl" > "$tree/flow/xbar_top/pdn_before.tcl"
  else
    awk -f scripts/tile_grid_before.awk flow/xbar_tile/pdn.tcl > "$tree/flow/xbar_tile/pdn_before.tcl"
    [ "$(grep -c -- '-layer M6' "$tree/flow/xbar_tile/pdn_before.tcl")" -eq 1 ] \
      || { echo "grid_cost: FAILED: the tile's grid script no longer has the dense strip where expected"; exit 1; }
  fi
  echo "$tree/flow/$level/pdn_before.tcl"
}

if [ -z "${GRID_TIME_ONLY:-}" ]; then
# Make both work trees from the repaired database
mkdir -p "$work"
git worktree prune
for grid in now before; do
  tree=$work/$grid
  git worktree remove --force "$tree" 2>/dev/null || rm -rf "$tree"
  git worktree prune
  git worktree add --force --detach "$tree" HEAD > /dev/null
  mkdir -p "$tree/build"
  rsync -a --exclude final --exclude views --exclude signoff --exclude 'base/5_*' --exclude 'base/6_*' \
    --exclude 'keys/grt.key' --exclude 'keys/route.key' --exclude 'keys/final.key' --exclude 'keys/gds.key' \
    "build/$level/" "$tree/build/$level/"
  if [ "$level" = xbar_top ]; then
    mkdir -p "$tree/build/xbar_tile/final"
    rsync -a build/xbar_tile/views "$tree/build/xbar_tile/"
    cp -p build/xbar_tile/final/xbar_tile.gds "$tree/build/xbar_tile/final/"
  fi
done
now_grid=$work/now/flow/$level/pdn.tcl
before_grid=$(before_grid "$work/before")
echo "grid_cost: $level of $(git rev-parse --short HEAD), grids $now_grid and $before_grid"

# Swap the grids and route both, side by side
for grid in now before; do
  grid_script=$([ "$grid" = now ] && echo "$now_grid" || echo "$before_grid")
  # Bring the tree up to date through the clock tree first, so that no
  # stage before it is rebuilt over the swapped database
  ( make -C "$work/$grid" --no-print-directory "$cts" FLOW_THREADS="$threads" TOP_ROUTE_THREADS="$threads" \
    && make -C "$work/$grid" --no-print-directory "$swap" GRID_SCRIPT="$grid_script" \
      FLOW_THREADS="$threads" TOP_ROUTE_THREADS="$threads" \
    && make -C "$work/$grid" --no-print-directory "$final" FLOW_THREADS="$threads" TOP_ROUTE_THREADS="$threads" \
    && if grep -q "^cts: inputs changed" <(sed -n '/^grid_swap: built/,$p' "$work/$grid.log"); then
         echo "grid_cost: FAILED: the clock tree was rebuilt over the swapped grid"; exit 1; fi ) \
    > "$work/$grid.log" 2>&1 &
done
failed=0
for job in $(jobs -p); do wait "$job" || failed=1; done
for grid in now before; do
  grep "^grid_swap" "$work/$grid.log" | sed "s/^/$grid: /"
done
[ "$failed" -eq 0 ] || { echo "grid_cost: FAILED: a build failed, see $work/now.log and $work/before.log"; exit 1; }

fi

# Time both by group
figures=$work/figures.txt
: > "$figures"
for grid in now before; do
  tree=$work/$grid
  for mode in func shift; do
    for corner in SS FF; do
      view=""
      [ "$level" = xbar_top ] && view=$tree/build/xbar_top/tile/routed/xbar_tile_$([ $corner = SS ] && echo slow || echo fast).lib
      log=$work/groups_${grid}_${mode}_$corner.log
      echo "grid_cost: timing $grid, $mode at $corner"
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
      log=$work/groups_${grid}_${mode}_$corner.log
      grep -q "^PASS: grid groups" "$log" || { tail -5 "$log"; echo "grid_cost: FAILED: timing $grid, $mode at $corner"; exit 1; }
      grep "^FIGURE" "$log" | sed "s/^FIGURE /$grid /" >> "$figures"
    done
  done
done

# Compare
echo "grid_cost: worst slack in ps, grid before its changes against the grid now"
awk '
  { key = $3 " " $4 " " $5; value[$1, key] = $6; if (!(key in seen)) { seen[key] = 1; order[++count] = key } }
  END {
    printf "%-44s %9s %9s %9s\n", "mode check group", "before", "now", "change"
    for (i = 1; i <= count; i++) {
      key = order[i]
      printf "%-44s %9.1f %9.1f %+9.1f\n", key, value["before", key], value["now", key], value["now", key] - value["before", key]
    }
  }' "$figures" | tee "$work/comparison.txt"
echo "grid_cost: done"
