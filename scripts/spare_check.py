#!/usr/bin/env python3
"""Spare cells around the registers of a level"""

import argparse
import csv
import glob
import math
import os
import re
import sys
import time

REGISTER_PREFIXES = ("SDF", "DFF", "ASYNC_DFF")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
GROUP_MEMBER = re.compile(r"^(spare_g\d+)_\S+$")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
DEF_UNITS = {100, 200, 400, 800, 1000, 2000, 4000, 8000, 10000, 20000}
LISTED = 10


class Refused(Exception):
    pass


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def say(message):
    print(f"spare_check: {message}", flush=True)


def read_lef(path, masters, macro):
    if not os.path.isfile(path):
        raise Refused(f"{path}: no such file")
    name, size, block = None, None, False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name, size, block = words[1], None, False
            elif name is None:
                continue
            elif words[0] == "CLASS":
                block = len(words) > 1 and words[1] in ("BLOCK", "PAD", "RING", "COVER")
            elif words[0] == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Refused(f"{path}:{number}: unparsed SIZE of {name}: {line.strip()}")
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                if size is None:
                    raise Refused(f"{path}: MACRO {name} has no SIZE")
                masters[name] = (size[0], size[1], macro or block)
                name = None
    return masters


def read_masters(flow_home, extra):
    kit = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not kit:
        raise Refused(f"no LEF in {flow_home}/platforms/asap7/lef, so FLOW_HOME is wrong or the kit is missing")
    masters = {}
    for path in kit:
        read_lef(path, masters, macro=False)
    for path in extra:
        read_lef(path, masters, macro=True)
    say(f"read {len(masters)} masters from {len(kit)} kit LEFs and {len(extra)} more")
    return masters


def parse_component(text):
    """Name, master, status, x, y and orientation of one statement, or None"""
    words = text.split()
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        return None
    name, master, place = words[1], words[2], None
    index, end = 3, len(words) - 1
    while index < end:
        if words[index] != "+" or index + 1 >= end:
            return None
        keyword = words[index + 1]
        if keyword in PLACEMENTS:
            part = words[index + 2:index + 7]
            if len(part) != 5 or part[0] != "(" or part[3] != ")" or part[4] not in ORIENTATIONS:
                return None
            try:
                place = (keyword, int(part[1]), int(part[2]), part[4])
            except ValueError:
                return None
            index += 7
        elif keyword == "UNPLACED":
            place = ("UNPLACED", 0, 0, "N")
            index += 2
        else:
            index += 2
            while index < end and words[index] != "+":
                index += 1
    return name, master, place


def read_def(path):
    if not os.path.isfile(path):
        raise Refused(f"{path}: no such file")
    units, declared, components = None, None, []
    statement, start = "", 0
    inside = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if not inside:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", stripped)
                    if not match or int(match.group(1)) not in DEF_UNITS:
                        raise Refused(f"{path}:{number}: DEF units not read: {stripped}")
                    units = int(match.group(1))
                elif stripped.startswith("COMPONENTS"):
                    match = re.fullmatch(r"COMPONENTS (\d+) ;", stripped)
                    if not match:
                        raise Refused(f"{path}:{number}: unparsed line: {stripped}")
                    if units is None:
                        raise Refused(f"{path}: no UNITS DISTANCE MICRONS before COMPONENTS, so the DEF units are not read")
                    declared, inside = int(match.group(1)), True
                continue
            if stripped == "END COMPONENTS":
                if statement:
                    raise Refused(f"{path}:{start}: unparsed line, the statement never ends: {statement[:100]}")
                break

            # Join a component's lines up to its semicolon
            if not statement:
                if not stripped.startswith("- "):
                    raise Refused(f"{path}:{number}: unparsed line in COMPONENTS: {stripped[:100]}")
                start = number
                statement = stripped
            else:
                statement += " " + stripped
            if not statement.endswith(";"):
                continue
            parsed = parse_component(statement)
            if parsed is None or parsed[2] is None:
                raise Refused(f"{path}:{start}: unparsed line in COMPONENTS: {statement[:100]}")
            components.append(parsed + (start,))
            statement = ""
        else:
            if declared is None:
                raise Refused(f"{path}: no COMPONENTS section")
            raise Refused(f"{path}: no END COMPONENTS, so the file is cut short")
    if len(components) != declared:
        raise Refused(f"{path}: COMPONENTS {declared} declared, {len(components)} read")
    return units, components


def place_cells(path, units, components, masters):
    cells, unknown, seen = [], {}, set()
    for name, master, (status, x, y, orientation), number in components:
        if name in seen:
            raise Refused(f"{path}:{number}: component {name} appears twice")
        seen.add(name)
        if master not in masters:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        if status == "UNPLACED":
            raise Refused(f"{path}:{number}: component {name} is not placed")
        width, height, macro = masters[master]
        if orientation in TURNED:
            width, height = height, width
        left, bottom = x / units, y / units
        cells.append((name, master, macro, status, left, bottom, orientation,
                      left + width / 2, bottom + height / 2))
    if unknown:
        shown = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())[:10])
        raise Refused(f"{path}: {plural(len(unknown), 'unknown master')}, in no LEF read: {shown}")
    return cells


# Groups are binned by the mean of their cell centres. A group's farthest cell
# is never nearer a point than that mean, so the search stops at the first ring
# of bins that lies farther out than the best group found.
class GroupGrid:

    def __init__(self, groups, radius, area):
        self.groups = groups
        self.size = max(radius, math.sqrt(area / max(len(groups), 1)), 1.0)
        self.bins = {}
        for name, centres in groups.items():
            mean_x = sum(x for x, _ in centres) / len(centres)
            mean_y = sum(y for _, y in centres) / len(centres)
            key = (int(mean_x // self.size), int(mean_y // self.size))
            self.bins.setdefault(key, []).append(name)
        columns = [key[0] for key in self.bins]
        rows = [key[1] for key in self.bins]
        self.span = (min(columns), max(columns), min(rows), max(rows))

    def ring(self, column, row, step):
        if step == 0:
            yield column, row
            return
        for offset in range(-step, step + 1):
            yield column + offset, row - step
            yield column + offset, row + step
        for offset in range(-step + 1, step):
            yield column - step, row + offset
            yield column + step, row + offset

    def nearest(self, x, y):
        """Nearest whole group to a point: its name and its farthest cell's distance"""
        column, row = int(x // self.size), int(y // self.size)
        low_x, high_x, low_y, high_y = self.span
        last = max(abs(column - low_x), abs(column - high_x), abs(row - low_y), abs(row - high_y))
        best, best_name = math.inf, None
        for step in range(last + 1):
            for key in self.ring(column, row, step):
                for name in self.bins.get(key, ()):
                    farthest = max((cx - x) ** 2 + (cy - y) ** 2 for cx, cy in self.groups[name])
                    if farthest < best:
                        best, best_name = farthest, name
            if best <= (step * self.size) ** 2:
                break
        return math.sqrt(best), best_name


def write_list(path, spares, groups_of):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["name", "master", "group", "x_um", "y_um", "orientation",
                         "centre_x_um", "centre_y_um", "status"])
        for name, master, _, status, left, bottom, orientation, centre_x, centre_y in sorted(spares):
            writer.writerow([name, master, groups_of.get(name, ""), f"{left:.4f}", f"{bottom:.4f}",
                             orientation, f"{centre_x:.4f}", f"{centre_y:.4f}", status])


def check(args):
    started = time.monotonic()
    masters = read_masters(args.flow_home, args.lef)
    say(f"reading {args.def_file}")
    units, components = read_def(args.def_file)
    cells = place_cells(args.def_file, units, components, masters)
    say(f"read {len(cells)} components at {units} units per um in {time.monotonic() - started:.1f} s")

    # Sort the level's cells
    registers, spares, groups, groups_of = [], [], {}, {}
    counted = 0
    for cell in cells:
        name, master, macro = cell[0], cell[1], cell[2]
        if not macro and not master.startswith(PHYSICAL_PREFIXES):
            counted += 1
        if name.startswith("spare_"):
            spares.append(cell)
            member = GROUP_MEMBER.match(name)
            if member:
                groups.setdefault(member.group(1), []).append((cell[7], cell[8]))
                groups_of[name] = member.group(1)
        elif master.startswith(REGISTER_PREFIXES) and not macro:
            registers.append(cell)

    problems = []
    if not registers:
        problems.append("no registers")
    whole = {}
    for name, centres in sorted(groups.items()):
        if len(centres) < 2:
            problems.append(f"group {name} has fewer than two cells ({len(centres)})")
        else:
            whole[name] = centres
    if not groups:
        problems.append("no spare groups")
    share = 100.0 * len(spares) / counted if counted else math.inf
    if len(spares) < args.floor:
        problems.append(f"{plural(len(spares), 'spare cell')}, under the floor of {args.floor}")
    if share > args.max_percent:
        problems.append(f"spare share {share:.2f}% over the limit of {args.max_percent:g}%")

    # Summary of the level
    by_master = {}
    for cell in spares:
        by_master[cell[1]] = by_master.get(cell[1], 0) + 1
    say(f"registers: {len(registers)}")
    say(f"spare groups: {len(groups)} ({len(whole)} of two cells or more)")
    say(f"spare cells: {len(spares)} ({len(groups_of)} in groups), floor {args.floor}")
    for master, count in sorted(by_master.items()):
        say(f"  {master}: {count}")
    say(f"cells of the level: {counted} (fillers, decaps, tap cells and macros left out)")
    say(f"spare share: {share:.2f}% (limit {args.max_percent:g}%)")

    # Distance of every register to its nearest whole group
    if whole and registers:
        say(f"measuring {plural(len(registers), 'register')} against {plural(len(whole), 'group')}")
        measured = time.monotonic()
        points = [(c[7], c[8]) for c in registers] + [p for centres in whole.values() for p in centres]
        width = max(x for x, _ in points) - min(x for x, _ in points)
        height = max(y for _, y in points) - min(y for _, y in points)
        grid = GroupGrid(whole, args.radius, max(width * height, 1.0))
        worst, beyond = None, []
        for cell in registers:
            distance, group = grid.nearest(cell[7], cell[8])
            if worst is None or distance > worst[0]:
                worst = (distance, group, cell)
            if distance > args.radius + 1e-9:
                beyond.append((cell[0], distance, group))
        distance, group, cell = worst
        say(f"measured in {time.monotonic() - measured:.1f} s")
        say(f"worst register: {cell[0]} at ({cell[7]:.3f}, {cell[8]:.3f}) um, "
            f"{distance:.2f} um from group {group}")
        say(f"registers beyond {args.radius:g} um: {len(beyond)}")
        for name, distance, group in beyond[:LISTED]:
            say(f"  {name}: {distance:.2f} um from {group}")
        if beyond:
            problems.append(f"{plural(len(beyond), 'register')} beyond {args.radius:g} um of a whole spare group")
    else:
        say(f"worst register: not measured, no {'whole spare group' if registers else 'register'}")

    if args.list:
        if problems:
            if os.path.exists(args.list):
                os.remove(args.list)
            say(f"no spare list written to {args.list}, the check failed")
        else:
            write_list(args.list, spares, groups_of)
            say(f"wrote {len(spares)} spare cells to {args.list}")
    say(f"finished in {time.monotonic() - started:.1f} s")
    return problems, len(registers), len(whole)


def main():
    parser = argparse.ArgumentParser(description="Check that every register of a level lies within a radius "
                                     "of a whole spare group, on the level's DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--radius", type=float, required=True, help="um from a register to every cell of a group")
    parser.add_argument("--floor", type=int, required=True, help="fewest spare cells")
    parser.add_argument("--max-percent", type=float, default=3.0, help="most spare cells, in percent of the level's cells")
    parser.add_argument("--lef", action="append", default=[], help="LEF of masters outside the kit, such as a block")
    parser.add_argument("--list", help="CSV of the spare cells, written only when the check passes")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
    args = parser.parse_args()
    if args.radius <= 0 or args.floor < 0 or args.max_percent <= 0:
        parser.error("--radius and --max-percent must be positive and --floor not negative")

    try:
        problems, registers, groups = check(args)
    except Refused as refusal:
        if args.list and os.path.exists(args.list):
            os.remove(args.list)
        print(f"FAIL: {refusal}", flush=True)
        return 1
    if problems:
        print(f"FAIL: {'; '.join(problems)}", flush=True)
        return 1
    print(f"PASS: {plural(registers, 'register')} within {args.radius:g} um of one of {plural(groups, 'whole spare group')}",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
