#!/usr/bin/env python3
"""Tile abstract: obstructions inside the outline, every pin open.

Reads the abstract that the layout tool writes from the routed (or
floorplanned) tile and writes it again with a new OBS section. The tool's
obstruction on each layer covers the box of all the tile's shapes, which
reaches past the outline wherever a cell's shapes do, and on M5 and M6 it
covers the tile's own pins. Here each layer's obstruction is the tool's,
cut back to the outline, less a keep-out around every pin shape on that
layer: the pin's box grown by the layer's pitch and widest spacing and,
where the pin touches an edge, carried out to that edge. A pin can then be reached from outside the outline, or from the layer
above, without crossing a blockage. The result is written as rectangles.

Usage: abstract.py TECH_LEF IN_LEF OUT_LEF
"""
import os
import re
import sys

UNITS = 1000  # database units per micron for all arithmetic


def fail(message):
    print(f"abstract: FAILED: {message}", file=sys.stderr)
    sys.exit(1)


def to_units(text):
    return int(round(float(text) * UNITS))


def layer_keepouts(tech_lef):
    """Keep-out around a pin on each routing layer of the technology LEF, in
    units: the layer's pitch plus its widest spacing. A router spaces a wire
    from a wide blockage by the wide-metal spacing of the layer's table
    (0.072 um on M5 and M6, three times the minimum), so a keep-out of one
    pitch leaves a pin that no route can reach."""
    pitches = {}
    spacings = {}
    layer = None
    in_table = False
    with open(tech_lef) as handle:
        for line in handle:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer, in_table = match.group(1), False
                continue
            if layer is None:
                continue
            if re.match(r"\s*END\s+" + re.escape(layer) + r"\s*$", line):
                layer = None
                continue
            match = re.match(r"\s*PITCH\s+([0-9.]+)", line)
            if match:
                pitches[layer] = to_units(match.group(1))
            match = re.match(r"\s*SPACING\s+([0-9.]+)\s*;", line)
            if match:
                spacings[layer] = max(spacings.get(layer, 0), to_units(match.group(1)))
            if re.match(r"\s*SPACINGTABLE", line):
                in_table = True
            match = re.match(r"\s*WIDTH\s+([0-9.]+)((?:\s+[0-9.]+)+)\s*;?\s*$", line)
            if in_table and match:
                for value in match.group(2).split():
                    spacings[layer] = max(spacings.get(layer, 0), to_units(value))
                if line.rstrip().endswith(";"):
                    in_table = False
    return {name: pitch + spacings.get(name, 0) for name, pitch in pitches.items()}


def parse_rect(line):
    match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
    if not match:
        return None
    x0, y0, x1, y1 = (to_units(value) for value in match.groups())
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def subtract_intervals(spans, holes):
    """The parts of sorted, merged spans that no hole covers."""
    result = []
    for start, end in spans:
        cursor = start
        for hole_start, hole_end in holes:
            if hole_end <= cursor or hole_start >= end:
                continue
            if hole_start > cursor:
                result.append((cursor, hole_start))
            cursor = max(cursor, hole_end)
            if cursor >= end:
                break
        if cursor < end:
            result.append((cursor, end))
    return result


def merge(intervals):
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


def region(covers, holes):
    """Rectangles of the union of covers less the union of holes."""
    ys = sorted({y for box in covers + holes for y in (box[1], box[3])})
    slabs = []
    for low, high in zip(ys, ys[1:]):
        spans = merge([(box[0], box[2]) for box in covers if box[1] <= low and box[3] >= high])
        cuts = merge([(box[0], box[2]) for box in holes if box[1] <= low and box[3] >= high])
        spans = subtract_intervals(spans, cuts)
        # Join a slab to the one below it where the spans are the same
        if slabs and slabs[-1][1] == low and slabs[-1][2] == spans:
            slabs[-1] = (slabs[-1][0], high, spans)
        elif spans:
            slabs.append((low, high, spans))
    return [(x0, low, x1, high) for low, high, spans in slabs for x0, x1 in spans]


def main():
    if len(sys.argv) != 4:
        fail("usage: abstract.py TECH_LEF IN_LEF OUT_LEF")
    tech_lef, source, target = sys.argv[1:]
    keepouts = layer_keepouts(tech_lef)
    if not keepouts:
        fail(f"no layer pitch in {tech_lef}")
    with open(source) as handle:
        lines = handle.read().split("\n")

    width = height = None
    pins = {}          # layer -> pin boxes
    obstructions = {}  # layer -> tool's obstruction boxes, in order of layers
    section = None     # "pin", "obs" or None
    layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            width, height = to_units(match.group(1)), to_units(match.group(2))
            continue
        if re.match(r"\s*PIN\s+\S+", line):
            section = "pin"
        elif re.match(r"\s*OBS\s*$", line):
            section = "obs"
            obs_start = number
        elif section == "obs" and re.match(r"\s*END\s*$", line):
            section = None
            obs_end = number
        elif section == "pin" and re.match(r"\s*END\s+\S+\s*$", line):
            section = None  # END of the pin; a bare END closes a PORT
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match and section:
            layer = match.group(1)
            continue
        if section and re.match(r"\s*(RECT|POLYGON)\b", line):
            box = parse_rect(line)
            if box is None:
                fail(f"line {number + 1} of {source} is not a rectangle: {line.strip()}")
            if section == "pin":
                pins.setdefault(layer, []).append(box)
            else:
                obstructions.setdefault(layer, []).append(box)
    if width is None:
        fail(f"{source} has no SIZE")
    if obs_start is None or obs_end is None:
        fail(f"{source} has no OBS section")
    if not pins:
        fail(f"{source} has no pin shapes")

    outline = (0, 0, width, height)
    output_obs = ["  OBS"]
    counts = []
    for layer, boxes in obstructions.items():
        covers = []
        for x0, y0, x1, y1 in boxes:
            box = (max(x0, 0), max(y0, 0), min(x1, width), min(y1, height))
            if box[0] < box[2] and box[1] < box[3]:
                covers.append(box)
        holes = []
        grow = keepouts.get(layer, 0)
        for x0, y0, x1, y1 in pins.get(layer, []):
            if layer not in keepouts:
                fail(f"pins on {layer}, which has no pitch in {tech_lef}")
            hole = [x0 - grow, y0 - grow, x1 + grow, y1 + grow]
            # A pin on an edge opens its keep-out out to that edge
            if x0 <= 0:
                hole[0] = min(hole[0], 0)
            if y0 <= 0:
                hole[1] = min(hole[1], 0)
            if x1 >= width:
                hole[2] = max(hole[2], width)
            if y1 >= height:
                hole[3] = max(hole[3], height)
            holes.append((max(hole[0], 0), max(hole[1], 0), min(hole[2], width), min(hole[3], height)))
        rects = region(covers, holes)
        if not rects:
            continue
        counts.append(f"{layer} {len(rects)}")
        output_obs.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in rects:
            output_obs.append(f"     RECT  {x0 / UNITS:g} {y0 / UNITS:g} {x1 / UNITS:g} {y1 / UNITS:g} ;")
    output_obs.append("  END")

    result = lines[:obs_start] + output_obs + lines[obs_end + 1:]
    with open(target + ".new", "w") as handle:
        handle.write("\n".join(result))
    os.replace(target + ".new", target)
    print(f"abstract: {target}: outline {width / UNITS:g} x {height / UNITS:g} um, "
          f"{sum(len(b) for b in pins.values())} pin shapes kept open, obstructions by layer: {', '.join(counts)}")


if __name__ == "__main__":
    main()
