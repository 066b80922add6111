#!/usr/bin/env bash
# Top with its grid before the M7 change
#
# Rebuilds the top in a work tree of the current commit whose only change is
# the top's grid script as it stood before commit fec5563 (one M7 strap of
# 0.544 um for each rail and M9 strap), on the tile's current views. Then it
# times the result and solves its grid with sign-off's slack and ir checks,
# and draws its IR map, so that the grid's cost in slack and its drop can be
# read against the current top.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

grid_commit=fec5563
work=$root/build/grid_before/tree

# Need the tile's views, its GDS and its own sign-off, whose power each tile draws
for file in build/xbar_tile/views/xbar_tile.lef build/xbar_tile/views/xbar_tile_slow.lib \
  build/xbar_tile/views/xbar_tile_typical.lib build/xbar_tile/views/xbar_tile_fast.lib \
  build/xbar_tile/final/xbar_tile.gds build/signoff/xbar_tile/report.json; do
  [ -s "$file" ] || { echo "grid_before: FAILED: $file is missing; run make xbar_tile-layout xbar_tile-signoff"; exit 1; }
done

# Make the work tree
echo "grid_before: work tree of $(git rev-parse --short HEAD) with the grid of ${grid_commit}^"
git worktree remove --force "$work" 2>/dev/null || rm -rf "$work"
git worktree prune
mkdir -p "$(dirname "$work")"
git worktree add --force --detach "$work" HEAD > /dev/null
git show "${grid_commit}^:flow/xbar_top/pdn.tcl" > "$work/flow/xbar_top/pdn.tcl"
git -C "$work" diff --stat

# Copy the tile's views, keeping their times
mkdir -p "$work/build/xbar_tile/views" "$work/build/xbar_tile/final"
cp -p build/xbar_tile/views/xbar_tile.lef build/xbar_tile/views/xbar_tile_*.lib "$work/build/xbar_tile/views/"
cp -p build/xbar_tile/final/xbar_tile.gds "$work/build/xbar_tile/final/"
mkdir -p "$work/build/signoff/xbar_tile"
cp -p build/signoff/xbar_tile/report.json "$work/build/signoff/xbar_tile/"

# Build the top
echo "grid_before: building the top"
make -C "$work" --no-print-directory top-final > "$root/build/grid_before/top.log" 2>&1 \
  || { tail -20 "$root/build/grid_before/top.log"; echo "grid_before: FAILED: the top did not build"; exit 1; }
grep "^Figures" "$root/build/grid_before/top.log" | tail -5

# Time it and solve its grid
echo "grid_before: slack, power and ir checks"
out=$work/build/signoff/grid_before_top
# The old grid is expected to fail ir, so the verdict is read below, not here
(cd "$work" && signoff run signoff/xbar_top.toml --only slack,power,ir -j 4 --out build/signoff/grid_before_top) \
  | tee "$root/build/grid_before/signoff.log" || true
grep -q "^SIGNOFF " "$root/build/grid_before/signoff.log" \
  || { echo "grid_before: FAILED: the sign-off command gave no verdict"; exit 1; }
grep -q "^PASS  slack" "$root/build/grid_before/signoff.log" \
  || echo "grid_before: note: the slack check did not pass, see above"

# Refuse a drop solved without the tiles' power
power=$(sed -n 's/.*power_mw=\([0-9.]*\).*/\1/p' "$root/build/grid_before/signoff.log" | tail -1)
tile_power=$(awk -F, '$1 == "xbar_tile" && $2 == "power_mw" {print $3}' runs/signoff.csv)
[ -n "$power" ] && [ -n "$tile_power" ] \
  || { echo "grid_before: FAILED: no power figure for the top or the tile"; exit 1; }
awk -v top="$power" -v tile="$tile_power" 'BEGIN {exit !(top >= 8 * tile)}' \
  || { echo "grid_before: FAILED: the top's $power mW is below eight tiles of $tile_power mW"; exit 1; }
echo "grid_before: the top draws $power mW, eight tiles of $tile_power mW included"
[ -s "$out/ir/VDD.voltage.csv" ] && [ -s "$out/ir/VSS.voltage.csv" ] \
  || { echo "grid_before: FAILED: the ir check left no pin voltages"; exit 1; }

# Draw its map
"$root/build/venv/bin/python" scripts/ir_map.py \
  --title "xbar_top with the grid before ${grid_commit}: static IR drop at 1.25 times power-virus power (make grid-before)" \
  --supply 0.7 --scale 1.25 --limits signoff/xbar_top.limits.toml \
  --def "$work/build/xbar_top/final/xbar_top.def" \
  --macro-lef "$work/build/xbar_top/tile/routed/xbar_tile.lef" \
  --net VDD=$out/ir/VDD.voltage.csv --net VSS=$out/ir/VSS.voltage.csv \
  --out doc/images/xbar_top_ir_grid_before.png
echo "grid_before: done"
