#!/usr/bin/env python3
"""Ring each spare group of a level's picture, from the spare check's list.

The picture must show the die's area from its origin, as flow/spares_image.tcl
draws it: the scale is the picture's width over the die's width."""

import argparse
import csv
import sys
from collections import defaultdict

from PIL import Image, ImageDraw, PngImagePlugin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("spares", help="CSV of scripts/spare_check.py")
    parser.add_argument("--die-width", type=float, required=True, help="um")
    parser.add_argument("--die-height", type=float, required=True, help="um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--software", required=True)
    args = parser.parse_args()

    groups = defaultdict(list)
    with open(args.spares) as table:
        rows = list(csv.DictReader(table))
    singles = []
    for row in rows:
        try:
            cell = (float(row["centre_x_um"]), float(row["centre_y_um"]))
            # a spare outside every group, such as a revision spare beside its
            # tie, is ringed alone
            if row["group"]:
                groups[row["group"]].append(cell)
            else:
                singles.append(cell)
        except (KeyError, ValueError):
            print(f"spare_marks: FAIL: unparsed line in {args.spares}: {row}")
            return 1
    if not groups:
        print(f"spare_marks: FAIL: no spare cell in {args.spares}")
        return 1
    image = Image.open(args.picture).convert("RGB")
    width, height = image.size
    scale = width / args.die_width
    if abs(height - args.die_height * scale) > 2:
        print(f"spare_marks: FAIL: a {width} x {height} picture does not show a "
              f"{args.die_width} x {args.die_height} um die")
        return 1
    draw = ImageDraw.Draw(image)
    radius = max(6, width // 150)
    for cell in singles:
        groups[f"single{len(groups)}"] = [cell]
    for cells in groups.values():
        x = sum(cell[0] for cell in cells) / len(cells) * scale
        y = height - sum(cell[1] for cell in cells) / len(cells) * scale
        draw.ellipse([x - radius, y - radius, x + radius, y + radius], outline=(255, 40, 40), width=3)
    info = PngImagePlugin.PngInfo()
    info.add_text("Software", args.software)
    image.quantize(colors=48, dither=Image.Dither.NONE).save(args.out, optimize=True, pnginfo=info)
    print(f"spare_marks: {len(groups) - len(singles)} groups and {len(singles)} single spare cells, "
          f"{len(rows)} in all, ringed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
