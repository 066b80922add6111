#!/usr/bin/env python3
"""Spare group plan"""

import argparse
import math
import sys


def read_points(path, kind):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3:
                sys.exit(f"spare_plan: FAILED: {path}:{number}: expected 'name x y' for a {kind}")
            try:
                points.append((fields[0], float(fields[1]), float(fields[2])))
            except ValueError:
                sys.exit(f"spare_plan: FAILED: {path}:{number}: unreadable place")
    return points


class Bins:
    """Points binned on a square grid, for searches within a radius"""

    def __init__(self, points, size):
        self.size = size
        self.bins = {}
        for index, (_, x, y) in enumerate(points):
            self.bins.setdefault((int(x // size), int(y // size)), []).append(index)

    def near(self, x, y, radius):
        span = int(math.ceil(radius / self.size))
        column, row = int(x // self.size), int(y // self.size)
        for i in range(column - span, column + span + 1):
            for j in range(row - span, row + span + 1):
                yield from self.bins.get((i, j), ())


def merge_sites(sites, distance):
    """Join sites closer than the distance into their weighted centre"""
    groups = [[name, x, y, 1] for name, x, y in sites]
    merged = True
    while merged:
        merged = False
        best = None
        for i in range(len(groups)):
            for j in range(i + 1, len(groups)):
                gap = math.dist(groups[i][1:3], groups[j][1:3])
                if gap < distance and (best is None or gap < best[0]):
                    best = (gap, i, j)
        if best:
            _, i, j = best
            first, second = groups[i], groups[j]
            weight = first[3] + second[3]
            first[1] = (first[1] * first[3] + second[1] * second[3]) / weight
            first[2] = (first[2] * first[3] + second[2] * second[3]) / weight
            first[0] = first[0] + "+" + second[0]
            first[3] = weight
            del groups[j]
            merged = True
    return [(name, x, y) for name, x, y, _ in groups]


def main():
    parser = argparse.ArgumentParser(description="Place spare groups at data-flow sites, then cover every register")
    parser.add_argument("registers", help="file of 'name x y' lines, um")
    parser.add_argument("sites", help="file of 'name x y' lines, um")
    parser.add_argument("--cover", type=float, required=True, help="radius from a group centre that serves a register, um")
    parser.add_argument("--merge", type=float, required=True, help="sites closer than this share a group, um")
    parser.add_argument("--box", type=float, nargs=4, required=True, help="area for groups: x0 y0 x1 y1, um")
    parser.add_argument("--step", type=float, default=1.0, help="grid of candidate centres, um")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    registers = read_points(options.registers, "register")
    sites = read_points(options.sites, "site")
    if not registers:
        sys.exit("spare_plan: FAILED: no registers")
    print(f"spare_plan: {len(registers)} registers, {len(sites)} data-flow sites")

    # Sites from the data flow, joined where close
    groups = [(name, x, y, "site") for name, x, y in merge_sites(sites, options.merge)]
    print(f"spare_plan: {len(groups)} groups at the sites after joining those within {options.merge} um")

    # Registers that no group serves yet
    bins = Bins(registers, options.cover)
    served = [False] * len(registers)

    def serve(x, y):
        for index in bins.near(x, y, options.cover):
            _, rx, ry = registers[index]
            if math.dist((x, y), (rx, ry)) <= options.cover:
                served[index] = True

    for _, x, y, _ in groups:
        serve(x, y)
    print(f"spare_plan: {served.count(False)} registers beyond {options.cover} um of every site group")

    # Add the group that serves most of the rest, on a fine grid inside the box
    x0, y0, x1, y1 = options.box
    while not all(served):
        candidates = set()
        for index, (_, rx, ry) in enumerate(registers):
            if served[index]:
                continue
            span = int(options.cover // options.step)
            for i in range(-span, span + 1, 2):
                for j in range(-span, span + 1, 2):
                    cx = min(max(round((rx + i * options.step) / options.step) * options.step, x0), x1)
                    cy = min(max(round((ry + j * options.step) / options.step) * options.step, y0), y1)
                    candidates.add((cx, cy))
        best = None
        for cx, cy in sorted(candidates):
            count = 0
            for index in bins.near(cx, cy, options.cover):
                if not served[index] and math.dist((cx, cy), registers[index][1:]) <= options.cover:
                    count += 1
            if count and (best is None or count > best[0]):
                best = (count, cx, cy)
        if best is None:
            sys.exit("spare_plan: FAILED: a register lies where no group inside the box can serve it")
        count, cx, cy = best
        groups.append((f"cover{len(groups)}", cx, cy, "cover"))
        serve(cx, cy)
        print(f"spare_plan: cover group at {cx:.1f} {cy:.1f} um serves {count} more registers")

    # Worst distance from a register to its nearest group centre
    worst = max(min(math.dist((rx, ry), (gx, gy)) for _, gx, gy, _ in groups) for _, rx, ry in registers)
    with open(options.out, "w") as handle:
        for number, (name, x, y, kind) in enumerate(groups):
            handle.write(f"{number} {x:.3f} {y:.3f} {kind} {name}\n")
    sites_count = sum(1 for group in groups if group[3] == "site")
    print(f"spare_plan: {len(groups)} groups ({sites_count} at sites, {len(groups) - sites_count} to cover), "
          f"worst register {worst:.1f} um from a group centre")


if __name__ == "__main__":
    main()
