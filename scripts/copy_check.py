#!/usr/bin/env python3
"""Merged next state of copy triples"""

import argparse
import gzip
import os
import re
import sys
import time
from collections import defaultdict

# Copy tokens
# A pattern matches a whole component of the source name, split at "/" and
# ".", but for the link stages' copyN_ prefix. The second group is the copy
# index. Port, walker and stage indices (u_input0..3, u_output0..3,
# u_scrub0..3, u_stage_t<t>_p<p>) and the mismatch counters u_mismatch0..2 are
# not copies, so they stay out of the list.
COPY_PATTERNS = [re.compile(pattern) for pattern in (
    r"(u_copy)([0-2])$",
    r"(copy)([0-2])_",
    r"(u_sync)([0-2])$",
    r"(u_ack_sync)([0-2])$",
    r"(u_request_sync)([0-2])$",
    r"(u_ring_flag_sync)([0-2])$",
    r"(u_out)([0-2])$",
)]
LISTED = 10

LIBERTY_TOKEN = re.compile(r'\b(cell|pin|pg_pin|bus|ff|latch|statetable)\s*\(([^)]*)\)'
                           r'|\b(direction|function|next_state)\s*:\s*"?([^";]*)')
NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X | re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri"}


class Refused(Exception):
    pass


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"FAIL: copy check did not run ({message})")
        sys.exit(2)


def say(message):
    print(f"copy_check: {message}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def show(bit):
    return plain(bit[0]) + ("" if bit[1] is None else f"[{bit[1]}]")


# Liberty

def read_liberty(path, cells):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
    except (OSError, EOFError) as error:
        raise Refused(f"cannot read Liberty {path}: {getattr(error, 'strerror', None) or error}")
    cell = pin = None
    found = 0
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, attribute, value = match.groups()
        name = (name or "").strip().strip('"')
        if group == "cell":
            cell = cells[name] = {"direction": {}, "function": {}, "state": None, "next_state": ""}
            pin = None
            found += 1
        elif cell is None:
            continue
        elif group in ("pin", "bus"):
            pin = name
        elif group:
            pin = None
            if group != "pg_pin":
                cell["state"] = cell["state"] or group
        elif attribute == "next_state":
            cell["next_state"] = value
        elif pin is not None:
            cell[attribute][pin] = value.strip()
    if not found:
        raise Refused(f"no cell in Liberty {path}")
    return found


def classify(name, cell):
    inputs = [pin for pin, direction in cell["direction"].items() if direction in ("input", "inout")]
    outputs = [pin for pin, direction in cell["direction"].items() if direction in ("output", "inout")]
    cell["inputs"], cell["outputs"] = set(inputs), set(outputs)
    if cell["state"] == "ff":
        cell["kind"] = "register"
        data = re.findall(r"[A-Za-z_]\w*", cell["next_state"])
        cell["data"] = "D" if "D" in inputs else (data[0] if len(set(data)) == 1 else None)
        if cell["data"] not in inputs:
            raise Refused(f"cannot tell the data pin of register cell {name}")
    elif cell["state"]:
        cell["kind"] = "sequential"
    elif any(pin not in cell["function"] for pin in outputs):
        cell["kind"] = "macro"
    elif len(inputs) == 1 and len(outputs) == 1 and re.sub(r"[\s()]", "", cell["function"][outputs[0]]) in (
            inputs[0], "!" + inputs[0], inputs[0] + "'"):
        cell["kind"] = "buffer"
    else:
        cell["kind"] = "logic"


# Netlist

def tokenize(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Refused(f"cannot read netlist {path}: {error.strerror}")
    tokens = []
    position = 0
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Refused(f"{path}:{line}: unparsed line: {text.splitlines()[line - 1].strip()}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), position))
        position = match.end()
    return text, tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.text, self.tokens = tokenize(path)
        self.index = 0
        self.modules = {}

    def refuse(self, what="unparsed line"):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise Refused(f"{self.path}:{line}: {what}: {self.text.splitlines()[line - 1].strip()}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            self.refuse("unexpected end of file")
        token_kind, value, _ = self.tokens[self.index]
        if (expected and value != expected) or (kind and token_kind not in kind):
            self.refuse()
        self.index += 1
        return value

    def identifier(self):
        return self.take(kind=("name", "escaped"))

    def number(self):
        return int(self.take(kind=("number",)))

    def parse(self):
        while self.index < len(self.tokens):
            self.take("module")
            self.module()
        return self.modules

    def module(self):
        name = self.identifier()
        module = {"ports": [], "direction": {}, "range": {}, "instances": [], "assigns": []}
        self.modules[name] = module
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module["ports"].append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.take("assign")
                while True:
                    target = self.expression(module)
                    self.take("=")
                    module["assigns"].append((target, self.expression(module)))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            else:
                self.instance(module)
        self.take("endmodule")

    def declaration(self, module):
        kind = self.take()
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        indices = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            indices = list(range(high, low + step, step))
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                module["direction"][name] = kind
            if indices:
                module["range"][name] = indices
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module["instances"].append((cell, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)
            if depth == 0:
                return

    def expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value, _ = self.tokens[self.index] if self.index < len(self.tokens) else (None, None, 0)
        if value == "{":
            self.take("{")
            following = self.tokens[self.index:self.index + 2]
            if len(following) == 2 and following[0][0] == "number" and following[1][1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits.extend(self.expression(module))
            self.take("}")
            return bits
        if kind in ("constant", "number"):
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek() != "[":
            return [(name, index) for index in module["range"].get(name, [None])]
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        width, base, digits = 32, "d", text
    else:
        width, rest = text.split("'")
        width = int(width) if width else 32
        base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:]
    if re.search(r"[xXzZ?]", digits):
        return [("1'bx", None)] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [(f"1'b{(value >> shift) & 1}", None) for shift in range(width - 1, -1, -1)]


# Flattening

class Design:
    """Instances of leaf cells and macros on global nets of one top module."""

    def __init__(self, modules, cells, top):
        if top not in modules:
            raise Refused(f"no module {top} in the netlist")
        self.modules, self.cells = modules, cells
        self.parent = []
        self.constants = {}
        self.instances = []
        self.ports = {}
        scope = {}
        module = modules[top]
        for port in module["ports"]:
            if module["direction"].get(port) == "input":
                for bit in self.bits_of(module, port):
                    self.ports[self.net(scope, bit)] = show(bit)
        self.elaborate(top, "", scope)
        self.parent = [self.find(net) for net in range(len(self.parent))]

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def net(self, scope, bit):
        if bit[0][0].isdigit():
            scope = self.constants
        if bit not in scope:
            scope[bit] = len(self.parent)
            self.parent.append(len(self.parent))
        return scope[bit]

    @staticmethod
    def bits_of(module, port):
        return [(port, index) for index in module["range"].get(port, [None])]

    def elaborate(self, name, path, scope):
        module = self.modules[name]
        for target, source in module["assigns"]:
            if len(target) != len(source):
                raise Refused(f"{name}: assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                self.parent[self.find(self.net(scope, left))] = self.find(self.net(scope, right))
        for cell, instance, pins in module["instances"]:
            full = path + plain(instance)
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    if pin not in child["direction"]:
                        raise Refused(f"{full}: module {cell} has no port {pin}")
                    port_bits = self.bits_of(child, pin)
                    if bits and len(bits) != len(port_bits):
                        raise Refused(f"{full}: {len(bits)} bits on port {pin} of {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        inner[port_bit] = self.net(scope, bit)
                self.elaborate(cell, full + "/", inner)
                continue
            if cell not in self.cells:
                raise Refused(f"{full}: cell {cell} is in no Liberty file and no module")
            nets = {}
            for pin, bits in pins.items():
                if pin not in self.cells[cell]["direction"]:
                    raise Refused(f"{full}: pin {pin} of {cell} has no Liberty direction")
                if len(bits) > 1 and self.cells[cell]["kind"] != "macro":
                    raise Refused(f"{full}: {len(bits)} bits on pin {pin} of {cell}")
                nets[pin] = [self.net(scope, bit) for bit in bits]
            self.instances.append((full, cell, nets))


# Tracing

class Tracer:
    def __init__(self, design, cells, families):
        self.design, self.cells, self.families = design, cells, families
        self.drivers = defaultdict(list)
        for number, (name, cell, nets) in enumerate(design.instances):
            for pin in cells[cell]["outputs"] & nets.keys():
                for position, net in enumerate(nets[pin]):
                    self.drivers[design.find(net)].append((number, pin, position))
        self.constants = {design.find(net): show(bit) for bit, net in design.constants.items()}
        self.cones = {}

    def source(self, net):
        net = self.design.find(net)
        drivers = self.drivers.get(net, [])
        if net in self.design.ports:
            drivers = drivers + [("port", self.design.ports[net], None)]
        if net in self.constants:
            drivers = drivers + [("constant", self.constants[net], None)]
        if len(drivers) > 1:
            raise Refused(f"net {net} has {len(drivers)} drivers, first {self.describe(drivers[0])}")
        return drivers[0] if drivers else ("net", net, None)

    def driver(self, net):
        """Follow a net back through buffers and inverters."""
        seen = set()
        while True:
            found = self.source(net)
            number = found[0]
            if not isinstance(number, int) or number in seen:
                return found
            name, cell, nets = self.design.instances[number]
            if self.cells[cell]["kind"] != "buffer":
                return found
            seen.add(number)
            inputs = [nets[pin][0] for pin in self.cells[cell]["inputs"] if nets.get(pin)]
            if not inputs:
                return found
            net = inputs[0]

    def cone(self, found):
        """Families of the registers in a driver's fan-in."""
        if found in self.cones:
            return self.cones[found]
        families = set()
        pending = [found[0]] if isinstance(found[0], int) else []
        seen = set(pending)
        while pending:
            number = pending.pop()
            name, cell, nets = self.design.instances[number]
            kind = self.cells[cell]["kind"]
            if kind == "register":
                families.add(self.families.get(number))
                continue
            if kind not in ("logic", "buffer"):
                continue
            for pin in self.cells[cell]["inputs"] & nets.keys():
                for net in nets[pin]:
                    upstream = self.source(net)[0]
                    if isinstance(upstream, int) and upstream not in seen:
                        seen.add(upstream)
                        pending.append(upstream)
        self.cones[found] = families
        return families

    def describe(self, found):
        number, pin, position = found
        if number in ("port", "constant"):
            return f"{number} {pin}"
        if number == "net":
            return f"undriven net {pin}"
        name, cell, nets = self.design.instances[number]
        width = len(nets[pin])
        return f"{name} pin {pin}" + (f"[{width - 1 - position}]" if width > 1 else "") + f" ({cell})"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def copy_token(source):
    for component in re.finditer(r"[^./]+", source):
        for pattern in COPY_PATTERNS:
            match = pattern.match(component.group())
            if match:
                start = component.start()
                family = source[:start + match.end(1)]
                key = family + "*" + source[start + match.end(2):]
                return family, key, int(match.group(2))
    return None


def main():
    parser = Arguments(description="Check that no copy triple shares next-state logic with feedback")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", action="extend", required=True)
    arguments = parser.parse_args()
    started = time.time()

    try:
        # Read the cells
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        for name, cell in cells.items():
            classify(name, cell)
        kinds = defaultdict(int)
        for cell in cells.values():
            kinds[cell["kind"]] += 1
        say(f"{len(cells)} cells from {len(arguments.liberty)} Liberty files: "
            + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

        # Read and flatten the netlist
        if not os.path.isfile(arguments.netlist):
            raise Refused(f"no netlist {arguments.netlist}")
        modules = Parser(arguments.netlist).parse()
        say(f"{len(modules)} modules in {arguments.netlist} ({time.time() - started:.1f} s)")
        design = Design(modules, cells, arguments.top)
        registers = [number for number, (name, cell, nets) in enumerate(design.instances)
                     if cells[cell]["kind"] == "register"]
        macros = sum(cells[cell]["kind"] == "macro" for name, cell, nets in design.instances)
        say(f"{arguments.top}: {len(design.instances)} cell instances, {len(registers)} registers, "
            f"{macros} macros, {len(set(design.parent))} nets")

        # Group the registers into triples
        triples = defaultdict(dict)
        families = {}
        for number in registers:
            source = re.sub(r"\$_\w*$", "", design.instances[number][0])
            token = copy_token(source)
            if not token:
                continue
            family, key, copy = token
            if copy in triples[family, key]:
                raise Refused(f"two registers for copy {copy} of {key}")
            triples[family, key][copy] = number
            families[number] = family
        broken = sorted(key for (family, key), copies in triples.items() if len(copies) != 3)
        if broken:
            raise Refused(f"{len(broken)} copy groups are not full triples, first {', '.join(broken[:3])}")
        if not triples:
            raise Refused("no copy triples found")
        say(f"{len(families)} registers in {len(triples)} triples of {len(set(families.values()))} families")

        # Trace each copy's next-state driver
        tracer = Tracer(design, cells, families)
        table = defaultdict(lambda: [0, 0, 0])
        merged = []
        for (family, key), copies in sorted(triples.items(), key=lambda item: natural(item[0][1])):
            table[family][0] += 1
            drivers = defaultdict(list)
            for copy, number in sorted(copies.items()):
                name, cell, nets = design.instances[number]
                data = nets.get(cells[cell]["data"])
                if not data:
                    raise Refused(f"{name}: data pin {cells[cell]['data']} is not connected")
                drivers[tracer.driver(data[0])].append(copy)
            shared = [(found, group) for found, group in drivers.items() if len(group) > 1]
            if not shared:
                continue
            if any(family in tracer.cone(found) for found, group in shared):
                table[family][2] += 1
                merged.append((key, shared))
            else:
                table[family][1] += 1
    except Refused as error:
        print(f"FAIL: copy check did not run ({error})")
        return 2

    # Report
    width = max(len(family) for family in table)
    say(f"{'family':{width}}  triples  shared input  merged")
    for family, (count, shared, merges) in sorted(table.items()):
        say(f"{family:{width}}  {count:7}  {shared:12}  {merges:6}")
    for key, shared in merged[:LISTED]:
        for found, group in shared:
            copies = " ".join(str(copy) for copy in group)
            say(f"merged {key}: copies {copies} on {tracer.describe(found)}")
    if len(merged) > LISTED:
        say(f"... and {len(merged) - LISTED} more merged triples")
    say(f"done in {time.time() - started:.1f} s")
    total = sum(count for count, shared, merges in table.values())
    if merged:
        hit = sorted({key.split("*")[0] for key, shared in merged})
        print(f"FAIL: {len(merged)} of {total} copy triples merged in {', '.join(hit)} (first {merged[0][0]})")
        return 1
    shared = sum(row[1] for row in table.values())
    print(f"PASS: {total} copy triples in {len(table)} families, none merged, {shared} share an input without feedback")
    return 0


if __name__ == "__main__":
    sys.exit(main())
