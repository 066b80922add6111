#!/usr/bin/env python3
"""Check a block's LEF abstract against its outline.

Fails when
- a pin or obstruction shape lies outside the outline (SIZE, origin 0 0),
- an obstruction covers part of a pin shape on the same layer,
- a signal pin has no shape on the outline's edge, so that no route from
  outside can reach it,
- a pin has no shape at all, or a shape line cannot be read (a POLYGON
  included), or the file has no SIZE, no pin or no OBS section.

Usage: check_abstract.py LEF [LEF ...]
Exit 0 when every file passes, 1 when one fails.
"""
import re
import sys

UNITS = 1000


def check(path):
    problems = []
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        return [f"cannot read: {error}"]

    size = None
    pins = {}          # name -> {"use": str, "shapes": [(layer, box, line)]}
    obstructions = []  # (layer, box, line)
    section = None
    pin = None
    layer = None
    saw_obs = False
    for number, line in enumerate(lines, 1):
        text = line.strip()
        match = re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$", text)
        if match:
            size = tuple(int(round(float(v) * UNITS)) for v in match.groups())
            continue
        match = re.match(r"PIN\s+(\S+)$", text)
        if match:
            section, pin, layer = "pin", match.group(1), None
            pins[pin] = {"use": "SIGNAL", "shapes": []}
            continue
        if text == "OBS":
            section, layer, saw_obs = "obs", None, True
            continue
        if section == "pin" and text == f"END {pin}":
            section = None
            continue
        if section == "obs" and text == "END":
            section = None
            continue
        if section == "pin":
            match = re.match(r"USE\s+(\S+)\s*;$", text)
            if match:
                pins[pin]["use"] = match.group(1)
        match = re.match(r"LAYER\s+(\S+)\s*;$", text)
        if match and section:
            layer = match.group(1)
            continue
        if section and re.match(r"(RECT|POLYGON)\b", text):
            match = re.match(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$", text)
            try:
                values = [int(round(float(v) * UNITS)) for v in match.groups()] if match else None
            except ValueError:
                values = None
            if values is None or layer is None:
                problems.append(f"line {number}: shape not read: {text}")
                continue
            x0, y0, x1, y1 = values
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if section == "pin":
                pins[pin]["shapes"].append((layer, box, number))
            else:
                obstructions.append((layer, box, number))

    if size is None:
        return problems + ["no SIZE"]
    if not pins:
        problems.append("no PIN")
    if not saw_obs:
        problems.append("no OBS section")
    width, height = size

    def outside(box):
        return box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height

    def show(box):
        return " ".join(f"{v / UNITS:g}" for v in box)

    for layer, box, number in obstructions:
        if outside(box):
            problems.append(f"line {number}: obstruction on {layer} at {show(box)} lies outside the outline")
    by_layer = {}
    for layer, box, number in obstructions:
        by_layer.setdefault(layer, []).append((box, number))
    for name, data in pins.items():
        if not data["shapes"]:
            problems.append(f"pin {name} has no shape")
            continue
        on_edge = False
        for layer, box, number in data["shapes"]:
            if outside(box):
                problems.append(f"line {number}: pin {name} on {layer} at {show(box)} lies outside the outline")
            if box[0] <= 0 or box[1] <= 0 or box[2] >= width or box[3] >= height:
                on_edge = True
            for obs, obs_line in by_layer.get(layer, []):
                if obs[0] < box[2] and box[0] < obs[2] and obs[1] < box[3] and box[1] < obs[3]:
                    problems.append(f"line {number}: pin {name} on {layer} at {show(box)} is covered by "
                                    f"the obstruction of line {obs_line} at {show(obs)}")
        if data["use"] not in ("POWER", "GROUND") and not on_edge:
            problems.append(f"signal pin {name} has no shape on the outline's edge")
    return problems


def main():
    if len(sys.argv) < 2:
        print("usage: check_abstract.py LEF [LEF ...]", file=sys.stderr)
        return 1
    status = 0
    for path in sys.argv[1:]:
        problems = check(path)
        if problems:
            status = 1
            for problem in problems[:20]:
                print(f"check_abstract: {path}: {problem}")
            if len(problems) > 20:
                print(f"check_abstract: {path}: ... {len(problems) - 20} more")
            print(f"FAIL: {path}: {len(problems)} problem{'' if len(problems) == 1 else 's'}")
        else:
            print(f"PASS: {path}: every shape lies inside the outline and no pin is covered")
    return status


if __name__ == "__main__":
    sys.exit(main())
