#!/usr/bin/env bash
# Tile with stock M6 straps over its pin strip
#
# Rebuilds the tile to its routed layout in a work tree of the current commit
# whose only change is the tile's grid script, with the dense M6 straps over
# the pin strip replaced by the stock 5.4 um pitch across the whole core. Then
# it times the result and solves its grid with sign-off's slack, power and ir
# checks, and draws its IR map, so that the strip's cost in slack and its
# drop can be read against the signed-off tile.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=$root/build/grid_before/tile_tree
logs=$root/build/grid_before
out=build/signoff/grid_before_tile

# Make the work tree
echo "grid_before_tile: work tree of $(git rev-parse --short HEAD) with stock M6 straps"
mkdir -p "$logs"
git worktree remove --force "$work" 2>/dev/null || rm -rf "$work"
git worktree prune
git worktree add --force --detach "$work" HEAD > /dev/null

# Replace the M6 straps of the grid script, from their comment up to the
# first via connection, by one set at the stock pitch
grid=$work/flow/xbar_tile/pdn.tcl
awk -f "$root/scripts/tile_grid_before.awk" "$root/flow/xbar_tile/pdn.tcl" > "$grid"
[ "$(grep -c -- '-layer M6' "$grid")" -eq 1 ] && ! grep -q dense "$grid" \
  || { echo "grid_before_tile: FAILED: the tile's grid script no longer has the dense strip where expected"; exit 1; }
git -C "$work" diff --stat

# Build the tile with the thread counts of its own flow
echo "grid_before_tile: building the tile"
make -C "$work" --no-print-directory FLOW_THREADS=4 TILE_ROUTE_THREADS=8 xbar_tile-final \
  > "$logs/tile.log" 2>&1 \
  || { tail -20 "$logs/tile.log"; echo "grid_before_tile: FAILED: the tile did not build"; exit 1; }
cat "$work/build/xbar_tile/stage_times.txt"

# Time it and solve its grid
echo "grid_before_tile: slack, power and ir checks"
(cd "$work" && signoff run signoff/xbar_tile.toml --only slack,power,ir -j 4 --out "$out") \
  | tee "$logs/tile_signoff.log" || true
grep -q "^SIGNOFF " "$logs/tile_signoff.log" \
  || { echo "grid_before_tile: FAILED: the sign-off command gave no verdict"; exit 1; }
for check in slack power ir; do
  grep -q "^PASS  $check" "$logs/tile_signoff.log" \
    || echo "grid_before_tile: note: the $check check did not pass, see above"
done
[ -s "$work/$out/ir/VDD.voltage.csv" ] && [ -s "$work/$out/ir/VSS.voltage.csv" ] \
  || { echo "grid_before_tile: FAILED: the ir check left no pin voltages"; exit 1; }

# Draw its map
"$root/build/venv/bin/python" scripts/ir_map.py \
  --title "xbar_tile with stock M6 over the pin strip: static IR drop at 1.25 times power-virus power (make grid-before-tile)" \
  --supply 0.7 --scale 1.25 --limits signoff/xbar_tile.limits.toml \
  --def "$work/build/xbar_tile/final/xbar_tile.def" \
  --net VDD="$work/$out/ir/VDD.voltage.csv" --net VSS="$work/$out/ir/VSS.voltage.csv" \
  --out doc/images/xbar_tile_ir_grid_before.png
echo "grid_before_tile: done"
