#!/usr/bin/env python3
# Power and cell breakdown of a routed level

import argparse
import collections
import gzip
import json
import re
import sys
from pathlib import Path


class Unparsed(Exception):
    pass


def say(text):
    print(text, flush=True)


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unparsed(f"missing file: {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# Pin directions of the cells and macros

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, re.sub(r"\[\d+\]$", "", pin))] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# Netlist: instances, their cells and the nets on their pins

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
BIT = re.compile(rf"^({IDENTIFIER})(?:\s*\[(\d+)\])?$")
ASSIGN = re.compile(rf"^assign\s+(.+?)\s*=\s*(.+)$", re.S)
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def bit_name(text):
    text = text.strip()
    if re.fullmatch(r"\d+'[bh][0-9a-fA-Fx]+", text):
        return None
    match = BIT.match(text)
    if not match:
        raise Unparsed(f"unparsed net: {text}")
    name = clean(match.group(1))
    return f"{name}[{match.group(2)}]" if match.group(2) is not None else name


def net_bits(text, widths):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise Unparsed(f"unparsed concatenation: {text[:60]}")
        return [bit_name(part) for part in text[1:-1].split(",")]
    name = bit_name(text)
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
    return [name]


def read_netlist(path):
    cells = {}
    pins = collections.defaultdict(list)
    ports = {}
    widths = {}
    aliases = []
    with open_text(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split(";")
    for number, statement in enumerate(body):
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("module "):
            statement = statement.split(")", 1)[1].strip() if ")" in statement else ""
            if not statement:
                continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        declared = DECLARATION.match(statement)
        if declared:
            kind, high, low, names = declared.groups()
            for name in names.split(","):
                name = clean(name.strip())
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind != "wire":
                    ports[name] = kind
            continue
        assigned = ASSIGN.match(statement)
        if assigned:
            aliases.append((assigned.group(1), assigned.group(2)))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise Unparsed(f"{path}: unparsed statement {number}: {statement[:80]}")
        cell, name, connections = instance.groups()
        name = clean(name)
        cells[name] = cell
        for pin, net in CONNECTION.findall(connections):
            pins[name].append((clean(pin), net_bits(net, widths)))
        if CONNECTION.sub("", connections).replace(",", "").strip():
            raise Unparsed(f"{path}: unparsed connections of {name}: {connections[:80]}")
    return cells, pins, ports, widths, aliases


# Power table of the sign-off's power check

def read_power(path):
    power = {}
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unparsed(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if fields[0] in power:
                raise Unparsed(f"{path}:{number}: instance listed twice: {fields[0]}")
            power[fields[0]] = (fields[1], values[3])
    return power


# Groups of instances, first match wins

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
HOLD = re.compile(r"(^|/)hold\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|wire|split|remap|net)\d+$")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|u_ring_clock_mux/)")

TILE_GROUPS = [
    ("Clock tree, clock gates and test clock mux", lambda n, c: CLOCK_NAME.match(n) or c.startswith("ICG")),
    ("Registers, FIFO slots", lambda n, c: REGISTER.match(c) and re.search(r"u_input\d\.g_slot", n)),
    ("Registers, output ports", lambda n, c: REGISTER.match(c) and re.search(r"u_output\d\.tx_", n)),
    ("Registers, other state", lambda n, c: REGISTER.match(c)),
    ("Hold buffers", lambda n, c: HOLD.search(n)),
    ("Output voters", lambda n, c: re.match(r"u_port\d_voter/", n)),
    ("Feedback voters (majority cells in the copies)", lambda n, c: c.startswith("MAJ") and n.startswith("u_copy")),
    ("FIFO, route, arbiter and crossbar logic", lambda n, c: re.match(r"u_copy\d/", n)),
    ("Ring node, handshake, counters, synchronizers", lambda n, c: re.match(r"u_(ring|mismatch|core_reset_sync)", n)),
    ("Pin buffers", lambda n, c: re.match(r"(input|output)\d+$", n)),
    ("Scan enable tree", lambda n, c: n.startswith("scan_enable_")),
    ("Other logic and repair buffers between the copies", lambda n, c: True),
]

TOP_GROUPS = [
    ("Tiles, each at its own run's power", lambda n, c: c == "xbar_tile"),
    ("Clock tree and test clock mux", lambda n, c: CLOCK_NAME.match(n) or c.startswith("ICG")),
    ("Spine stage registers", lambda n, c: REGISTER.match(c) and n.startswith("u_stage_")),
    ("Other registers (ring master, scrub, top registers, synchronizers)", lambda n, c: REGISTER.match(c)),
    ("Hold buffers", lambda n, c: HOLD.search(n)),
    ("Voters (majority cells, nearly all in the spine stages)", lambda n, c: c.startswith("MAJ")),
    ("Ring master, scrub sequencer, registers, synchronizers", lambda n, c: re.match(r"u_(ring_master|scrub_sequencer|top_registers|\w*reset_sync)", n)),
    ("Pin buffers", lambda n, c: re.match(r"(input|output)\d+$", n)),
    ("Scan enable tree", lambda n, c: n.startswith("scan_enable_")),
    ("Repair buffers (slew, length, setup)", lambda n, c: REPAIR.match(n)),
    ("Other logic", lambda n, c: True),
]


def classify(name, cell, groups):
    for label, rule in groups:
        if rule(name, cell):
            return label
    raise Unparsed(f"no group for {name}")


# Hold buffers and the endpoints they serve

LEVEL = {"name": "xbar_tile"}


def module_of(name):
    name = name.replace("\\", "")
    if LEVEL["name"] == "xbar_top":
        if name.startswith("u_stage_"):
            return "spine stages"
        if re.match(r"u_tile\d", name):
            return "tile pins"
        if re.match(r"u_(ring_master|scrub_sequencer|top_registers|\w*reset_sync)", name):
            return "spine control"
        return "outside the modules"
    match = re.match(r"u_copy(\d)/u_input(\d)\.g_slot", name)
    if match:
        return f"copy {match.group(1)}, FIFO slots"
    match = re.match(r"u_copy(\d)/u_output(\d)\.", name)
    if match:
        return f"copy {match.group(1)}, output registers"
    match = re.match(r"u_copy(\d)/", name)
    if match:
        return f"copy {match.group(1)}, other state"
    if re.match(r"u_port\d_voter/", name):
        return "pin strip"
    if re.match(r"u_(ring|mismatch|core_reset_sync)", name):
        return "back strip"
    return "outside the modules"


def band_of(module):
    return module.split(",")[0]


class Graph:
    def __init__(self, cells, pins, ports, aliases, directions, widths):
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.output = {}
        for name, connections in pins.items():
            cell = cells[name]
            for pin, bits in connections:
                direction = directions.get((cell, pin))
                if direction is None:
                    raise Unparsed(f"no direction for pin {pin} of cell {cell}")
                for bit in bits:
                    if bit is None:
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                        self.output[name] = bit
                    else:
                        self.loads[bit].append((name, pin))
                        self.inputs[name].append((pin, bit))
        for port, kind in ports.items():
            bits = [f"{port}[{i}]" for i in range(widths[port][0], widths[port][1] - 1, -1)] \
                if port in widths else [port]
            for bit in bits:
                if kind == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for left, right in aliases:
            left_bits = net_bits(left, widths)
            right_bits = net_bits(right, widths)
            for target, source in zip(left_bits, right_bits):
                if source is not None:
                    self.loads[source].append(("port", target))
        self.forward = {}
        self.backward = {}

    def ends_of(self, load, pin):
        """Registers pins, output ports and tile pins reached through logic."""
        if load == "port":
            return frozenset([("port", "output port")])
        cell = self.cells[load]
        if REGISTER.match(cell):
            return frozenset([(pin, module_of(load))])
        if cell.startswith("ICG"):
            return frozenset([("clock gate enable", module_of(load))])
        if cell == "xbar_tile":
            return frozenset([("tile pin", "tile pins")])
        if load in self.forward:
            return self.forward[load]
        self.forward[load] = frozenset()
        reached = set()
        for next_load, next_pin in self.loads.get(self.output.get(load), []):
            reached |= self.ends_of(next_load, next_pin)
        self.forward[load] = frozenset(reached)
        return self.forward[load]

    def starts_of(self, bit):
        """Input ports and registers that reach a net through logic."""
        name, pin = self.driver.get(bit, ("undriven", bit))
        if name == "port":
            return frozenset([("port", port_family(pin))])
        if name == "undriven":
            return frozenset()
        cell = self.cells[name]
        if REGISTER.match(cell):
            return frozenset([("register", module_of(name))])
        if cell == "xbar_tile":
            return frozenset([("register", "tile pins")])
        if name in self.backward:
            return self.backward[name]
        self.backward[name] = frozenset()
        reached = set()
        for _, input_bit in self.inputs[name]:
            reached |= self.starts_of(input_bit)
        self.backward[name] = frozenset(reached)
        return self.backward[name]


def hold_endpoints(graph, is_hold):
    """Follow every chain of hold buffers from its head to the registers and ports it reaches."""
    pairs = collections.Counter()
    modules = collections.Counter()
    heads = [name for name in graph.cells if is_hold(name)
             and not any(is_hold(graph.driver.get(bit, ("", ""))[0]) for _, bit in graph.inputs[name])]
    for head in heads:
        chain = {head}
        ends = set()
        queue = [head]
        while queue:
            name = queue.pop()
            for load, pin in graph.loads.get(graph.output.get(name), []):
                if load != "port" and is_hold(load) and load not in chain:
                    chain.add(load)
                    queue.append(load)
                else:
                    ends |= graph.ends_of(load, pin)
        starts = graph.starts_of(graph.inputs[head][0][1])
        if not starts or not ends:
            raise Unparsed(f"hold buffer {head} reaches no {'start' if not starts else 'end'}")
        start = start_kind(starts, ends)

        # Share a chain that serves several kinds of endpoint among them
        kinds = end_kinds(ends)
        for end in kinds:
            pairs[(start, end[0])] += len(chain) / len(kinds)
            modules[end] += len(chain) / len(kinds)
    return pairs, modules, len(heads)


def start_kind(starts, ends):
    ports = sorted({label[1] for label in starts if label[0] == "port"})
    bands = {band_of(label[1]) for label in starts if label[0] == "register"}
    end_bands = {band_of(label[1]) for label in ends if label[0] != "port"}
    if ports and not bands:
        return "input ports (" + ", ".join(ports) + ")"
    if ports:
        return "input ports and registers"
    if not end_bands:
        return "registers"
    if bands <= end_bands and len(bands) == 1:
        return "registers of the same band"
    return "registers of another band"


def end_kinds(ends):
    kinds = set()
    for kind, module in ends:
        if kind == "port":
            kinds.add(("output port", module))
        else:
            kinds.add((kind, module))
    return sorted(kinds)


def port_family(bit):
    return re.sub(r"^(rx|tx|ag)\d+_", r"\1N_", re.sub(r"\[\d+\]$", "", bit))


def read_fences(path, wanted):
    """Fence of each wanted instance, or the strip it stands in outside every fence."""
    fences = {}
    tops = {}
    rows = {}
    section = None
    with open_text(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("REGIONS", "GROUPS", "COMPONENTS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "REGIONS" and words[0] == "-":
                region = words[1]
                numbers = [int(word) for word in words if word.isdigit()]
                tops[region] = max(numbers[1::2])
            elif section == "REGIONS" and words[0] == "(":
                numbers = [int(word) for word in words if word.isdigit()]
                tops[region] = max([tops[region]] + numbers[1::2])
            elif section == "COMPONENTS" and words[0] == "-" and clean(words[1]) in wanted:
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    raise Unparsed(f"{path}: no placement for {words[1]}")
                rows[clean(words[1])] = int(match.group(2))
            elif section == "GROUPS":
                if words[0] == "-":
                    group = words[1]
                    names = words[2:]
                elif words[0].startswith("+"):
                    continue
                else:
                    names = words
                for name in names:
                    if name != ";":
                        fences[clean(name)] = re.sub(r"(_fifo|back)\d$", r"\1", group)
    if not tops or not fences:
        raise Unparsed(f"{path}: no regions or groups")
    strip = max(tops.values())
    back = max(top for region, top in tops.items() if region.startswith("back"))
    placed = {}
    for name in wanted:
        if name not in rows:
            raise Unparsed(f"{path}: {name} is not placed")
        if name in fences:
            placed[name] = fences[name]
        elif rows[name] >= strip:
            placed[name] = "no fence, pin strip"
        elif rows[name] < back:
            placed[name] = "no fence, back strip rows"
        else:
            placed[name] = "no fence, between bands"
    return placed


# Report

def table(title, header, rows):
    lines = [title, "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser(description="Power, cells and hold buffers of a routed level")
    parser.add_argument("--level", required=True, choices=["xbar_tile", "xbar_top"])
    parser.add_argument("--run", required=True, help="name of the run that made the files")
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off's power check")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the fence of each hold buffer")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    LEVEL["name"] = args.level
    try:
        say(f"power_breakdown: reading {args.power}")
        power = read_power(args.power)
        with open_text(args.report) as report_file:
            figures = json.load(report_file)["figures"]
        for key in ("power_mw", "macro_power_mw", "placed_cells", "synth_cells"):
            if key not in figures:
                raise Unparsed(f"{args.report}: no figure {key}")
        say(f"power_breakdown: reading {args.netlist}")
        cells, pins, ports, widths, aliases = read_netlist(args.netlist)
        say(f"power_breakdown: {len(cells)} instances in the netlist, {len(power)} in the power table")
        # Fill, decap and tap cells are physical only and stand in the table alone
        missing = [name for name in power if name not in cells
                   and not (FILL.match(power[name][0]) and power[name][1] == 0)]
        extra = [name for name in cells if name not in power]
        if missing or extra:
            raise Unparsed(f"netlist and power table differ: {len(missing)} only in the table "
                           f"({missing[:3]}), {len(extra)} only in the netlist ({extra[:3]})")
        for name, (cell, _) in power.items():
            if name in cells and cells[name] != cell:
                raise Unparsed(f"{name} is {cell} in the power table and {cells[name]} in the netlist")

        groups = TILE_GROUPS if args.level == "xbar_tile" else TOP_GROUPS
        count = collections.Counter()
        watts = collections.Counter()
        fill = 0
        for name, (cell, total) in power.items():
            if FILL.match(cell):
                fill += 1
                continue
            label = classify(name, cell, groups)
            count[label] += 1
            watts[label] += total
        own_mw = 1000 * sum(watts.values())
        macro_mw = figures["macro_power_mw"]
        if args.level == "xbar_top":
            watts["Tiles, each at its own run's power"] = macro_mw / 1000
        total_mw = 1000 * sum(watts.values())
        if abs(total_mw - figures["power_mw"]) > 0.01:
            raise Unparsed(f"groups add up to {total_mw:.3f} mW, the sign-off reports {figures['power_mw']:.3f} mW")
        placed = sum(number for label, number in count.items() if not label.startswith("Tiles"))
        if placed != figures["placed_cells"]:
            raise Unparsed(f"{placed} cells counted, the sign-off reports {figures['placed_cells']}")
        say(f"power_breakdown: {placed} cells, {fill} fill, decap and tap cells, "
            f"{own_mw:.2f} mW in the level's own cells, {total_mw:.2f} mW in all")

        rows = []
        for label, _ in groups:
            if label not in count:
                continue
            mw = 1000 * watts[label]
            rows.append([label, f"{count[label]:,}", f"{100 * count[label] / placed:.1f}%",
                         f"{mw:.2f}", f"{100 * mw / total_mw:.1f}%"])
        rows.append(["Total", f"{placed:,}", "100%", f"{total_mw:.2f}", "100%"])
        text = [f"{args.level}, run {args.run}: power in the power-virus workload at TT\n"
                f"(sign-off power check) and cells of the routed netlist. Written by\n"
                f"scripts/power_breakdown.py.\n"]
        text.append(table("Groups", ["Group", "Cells", "Share of cells", "Power (mW)", "Share of power"], rows))

        is_hold = lambda name: bool(HOLD.search(name))
        say("power_breakdown: tracing the hold buffers")
        graph = Graph(cells, pins, ports, aliases, read_lef_directions(args.lef), widths)
        pairs, modules, heads = hold_endpoints(graph, is_hold)
        holds = round(sum(pairs.values()))
        say(f"power_breakdown: {holds} hold buffers in {heads} chains")
        rows = [[start, end, f"{number:,.0f}", f"{100 * number / holds:.1f}%"]
                for (start, end), number in pairs.most_common()]
        text.append(table(f"Starts and endpoints of the {holds:,} hold buffers ({heads:,} chains)",
                          ["Start", "Endpoint pin", "Hold buffers", "Share"], rows))
        rows = [[end, module, f"{number:,.0f}"] for (end, module), number in sorted(modules.items())]
        text.append(table("Endpoints by module", ["Endpoint pin", "Module", "Hold buffers"], rows))

        # Repair cells of the top by the step that named them and by the nets
        # they stand on
        if args.level == "xbar_top":
            is_repair = lambda name: bool(REPAIR.match(name))
            kinds = collections.Counter(REPAIR.match(name).group(1) for name in cells if is_repair(name))
            repairs = sum(kinds.values())
            say(f"power_breakdown: tracing the {repairs} repair cells")
            rows = [[kind, f"{number:,}"] for kind, number in kinds.most_common()]
            text.append(table(f"The {repairs:,} repair cells by name", ["Name", "Cells"], rows))
            pairs, modules, heads = hold_endpoints(graph, is_repair)
            rows = [[start, end, f"{number:,.0f}", f"{100 * number / max(repairs, 1):.1f}%"]
                    for (start, end), number in pairs.most_common()]
            text.append(table(f"Starts and endpoints of the repair cells ({heads:,} chains)",
                              ["Start", "Endpoint pin", "Repair cells", "Share"], rows))

        if args.def_file:
            say(f"power_breakdown: reading the fences of {args.def_file}")
            fences = read_fences(args.def_file, {name for name in cells if is_hold(name)})
            placed_in = collections.Counter(fences.values())
            rows = [[fence, f"{number:,}"] for fence, number in sorted(placed_in.items())]
            text.append(table("Fence of each hold buffer", ["Fence", "Hold buffers"], rows))
    except Unparsed as problem:
        say(f"FAIL: {problem}")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text))
    say(f"PASS: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
