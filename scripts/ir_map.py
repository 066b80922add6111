"""Draw the static IR drop of a level as a map, one panel for each supply net.

Reads the pin voltages that the sign-off command's ir check leaves in
build/signoff/LEVEL/ir/NET.voltage.csv (instance, terminal, layer, x and y in
um, voltage in V) and writes a PNG. The drop of a power net is the supply
minus the pin's voltage; that of a ground net is the pin's voltage. Each
pixel shows the worst drop of the pins that fall in it.

    python ir_map.py --title "xbar_tile" --supply 0.7 \
        --limits signoff/xbar_tile.limits.toml \
        --def build/xbar_tile/final/xbar_tile.def \
        --net VDD=build/signoff/xbar_tile/ir/VDD.voltage.csv \
        --net VSS=build/signoff/xbar_tile/ir/VSS.voltage.csv \
        --out doc/images/xbar_tile_ir.png

The die comes from the DEF's DIEAREA and the limit from ir_drop_pct under
[limits] in the limits file. With --scale 1.25 the map shows the drop at 1.25
times the power of the run, and the limit scaled with it: the grid is a linear
network of resistors fed by the cells' currents, so its drop scales exactly
with power. With --macro-lef, the instances of the LEF's macros are outlined,
since the check gives a macro's supply pins as points only. A missing file, column or key, an unparsed row,
an empty net or a pin outside the die stops it with exit status 1 and no
picture.
"""

import argparse
import csv
import os
import re
import sys
import tomllib

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"ir_map: FAILED: {message}", file=sys.stderr)
    sys.exit(1)


def read_die(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    units, die = None, None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS or no rectangular DIEAREA before COMPONENTS")
    return [value / units for value in die]


def read_macros(def_path, lef_path):
    """Outlines of the instances of every macro in the LEF, from the DEF."""
    if not os.path.isfile(lef_path):
        fail(f"{lef_path}: no such file")
    sizes, name = {}, None
    with open(lef_path) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        fail(f"{lef_path}: no MACRO with a SIZE")
    units, boxes, inside = 1000, [], False
    pattern = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    boxes.append((match.group(1), x, y, width, height))
    if not boxes:
        fail(f"{def_path}: no placed instance of {', '.join(sorted(sizes))}")
    return boxes


def read_limit(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        fail(f"{path}: no number ir_drop_pct under [limits]")
    return float(value)


def read_net(path, supply, ground, die):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    xs, ys, drops = [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header!r}, expected {COLUMNS!r}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed row {row!r}")
            if not (die[0] - 1 <= x <= die[2] + 1 and die[1] - 1 <= y <= die[3] + 1):
                fail(f"{path}:{number}: pin at ({x}, {y}) outside the die {die}")
            drop = volts if ground else supply - volts
            if drop < -1e-6 or drop > supply:
                fail(f"{path}:{number}: voltage {volts} V is not a drop from a {supply} V supply")
            xs.append(x)
            ys.append(y)
            drops.append(drop * 1000.0)
    if not drops:
        fail(f"{path}: no pins")
    return xs, ys, drops


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--title", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--limits", required=True, help="the level's limits file, with ir_drop_pct under [limits]")
    parser.add_argument("--scale", type=float, default=1.0, help="power relative to the ir check's run")
    parser.add_argument("--net", action="append", required=True, help="NET=FILE; a net named VSS or GND is a ground")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die")
    parser.add_argument("--macro-lef", help="a LEF of macros whose instances are outlined")
    parser.add_argument("--pixel", type=float, default=0.0, help="pixel size in um (default: the die's width / 300, at least four cell rows)")
    parser.add_argument("--note", default="", help="a line under the title, such as the run that made the files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = read_die(args.def_file)
    macros = read_macros(args.def_file, args.macro_lef) if args.macro_lef else []
    if die[2] <= die[0] or die[3] <= die[1]:
        fail(f"{args.def_file}: empty die {die}")
    if not 0.0 < args.scale <= 10.0:
        fail(f"--scale {args.scale} is out of range")
    args.limit_pct = read_limit(args.limits) * args.scale

    nets = []
    for item in args.net:
        if "=" not in item:
            fail(f"--net {item!r} is not NET=FILE")
        name, path = item.split("=", 1)
        ground = name.upper() in ("VSS", "GND")
        xs, ys, drops = read_net(path, args.supply, ground, die)
        nets.append((name, xs, ys, [drop * args.scale for drop in drops]))

    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.patches
    import matplotlib.pyplot as plt
    import numpy

    width, height = die[2] - die[0], die[3] - die[1]
    pixel = args.pixel or max(width / 300.0, 1.08)
    columns, rows = max(1, int(width / pixel + 0.999)), max(1, int(height / pixel + 0.999))
    limit_mv = args.supply * args.limit_pct * 10.0
    worst_all = max(max(drops) for _, _, _, drops in nets)
    scale = max(1.3 * limit_mv, worst_all)

    aspect = height / width
    figure, axes = plt.subplots(len(nets), 1, figsize=(10, 1.2 + len(nets) * (10 * aspect + 0.9)), squeeze=False)
    for axis, (name, xs, ys, drops) in zip(axes[:, 0], nets):
        grid = numpy.full((rows, columns), numpy.nan)
        xi = numpy.clip(((numpy.array(xs) - die[0]) / pixel).astype(int), 0, columns - 1)
        yi = numpy.clip(((numpy.array(ys) - die[1]) / pixel).astype(int), 0, rows - 1)
        values = numpy.array(drops)
        order = numpy.argsort(values)
        grid[yi[order], xi[order]] = values[order]
        worst = int(numpy.argmax(values))
        image = axis.imshow(grid, origin="lower", extent=(die[0], die[2], die[1], die[3]),
                            cmap="inferno", vmin=0.0, vmax=scale, interpolation="nearest")
        for instance, x, y, width, height in macros:
            axis.add_patch(matplotlib.patches.Rectangle((x, y), width, height, fill=False,
                                                        edgecolor="gray", linewidth=0.8))
            axis.text(x + width / 2, y + height / 2, instance, color="gray", fontsize=7,
                      ha="center", va="center")
        axis.plot([xs[worst]], [ys[worst]], marker="+", color="cyan", markersize=12)
        axis.set_title(f"{name}: worst {values[worst]:.2f} mV ({values[worst] / args.supply / 10.0:.2f}% of "
                       f"{args.supply} V) at ({xs[worst]:.1f}, {ys[worst]:.1f}) um; limit {args.limit_pct:.2f}%",
                       fontsize=9)
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        bar = figure.colorbar(image, ax=axis, fraction=0.03, pad=0.01)
        bar.set_label("drop (mV)")
        bar.ax.axhline(limit_mv, color="cyan", linewidth=1.5)
    figure.suptitle(args.title + ("\n" + args.note if args.note else ""), fontsize=10)
    figure.tight_layout()
    figure.savefig(args.out, dpi=110)
    print(f"ir_map: wrote {args.out}; " + ", ".join(
        f"{name} worst {max(drops):.2f} mV over {len(drops)} pins" for name, _, _, drops in nets))


if __name__ == "__main__":
    main()
