#!/usr/bin/env python3
"""Tile strap ties in the top netlist."""

import argparse
import re
import sys

TIE_OUTPUTS = {"TIEHI": ("H", 1), "TIELO": ("L", 0)}

identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
instance_pattern = re.compile(r"^\s*(" + identifier + r")\s+(" + identifier + r")\s*\((.*)\)\s*$", re.S)
connection_pattern = re.compile(r"\.\s*(" + identifier + r")\s*\(")
literal_pattern = re.compile(r"^(\d+)?'([bdhBDH])([0-9a-fA-F_xzXZ]+)$")


def fail(message):
    print(f"tile_id_ties: {message}")
    print("FAIL: tile_id ties")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def connections(body):
    """Map pin name to its expression in a named port list."""
    pins = {}
    position = 0
    while True:
        match = connection_pattern.search(body, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while index < len(body) and depth:
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"unbalanced connection of pin {match.group(1)}")
        pins[match.group(1)] = body[match.end():index - 1].strip()
        position = index
    return pins


def bits(expression):
    """Split an expression into single-bit terms, most significant first."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        terms = []
        for part in split_top(expression[1:-1]):
            terms.extend(bits(part))
        return terms
    literal = literal_pattern.match(expression.replace(" ", ""))
    if literal and not re.search("[xzXZ]", literal.group(3)):
        width, base, digits = literal.groups()
        value = int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base.lower()])
        width = int(width) if width else 32
        return [f"1'b{(value >> shift) & 1}" for shift in range(width - 1, -1, -1)]
    return [expression]


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character in "{([":
            depth += 1
        elif character in "})]":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def main():
    # A bit is tied when it is a literal or a net whose only other connection
    # is one tie cell's output. Without Liberty the pins' directions are
    # unknown, so any other connection counts against it.
    parser = argparse.ArgumentParser(description="Check that every tile_id pin of every tile is tied to a constant")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="xbar_top")
    parser.add_argument("--block", default="xbar_tile")
    parser.add_argument("--pin", default="tile_id")
    arguments = parser.parse_args()

    # Read the top module
    try:
        text = strip_comments(open(arguments.netlist).read())
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error.strerror}")
    module = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    print(f"tile_id_ties: reading {arguments.top} from {arguments.netlist}")
    statements = module.group(1).split(";")

    # Collect instances and every net's connections
    tiles = []
    users = {}
    ports = {}
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "assign":
            for net in re.findall(identifier, statement.split("=", 1)[0].replace("assign", "", 1)):
                users.setdefault(net, []).append(("assign", "", ""))
            continue
        if words[0] in ("input", "output", "inout"):
            for net in re.findall(identifier, re.sub(r"\[[^\]]*\]", " ", statement))[1:]:
                ports[net] = words[0]
            continue
        if words[0] in ("wire", "module") or statement.lstrip().startswith("("):
            continue
        match = instance_pattern.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        try:
            pins = connections(body)
        except ValueError as error:
            fail(f"{name}: {error}")
        for pin, expression in pins.items():
            for bit in bits(expression) if expression else []:
                users.setdefault(bit, []).append((cell, name, pin))
        if cell == arguments.block:
            tiles.append((name, pins))
    if not tiles:
        fail(f"{arguments.top} holds no instance of {arguments.block}")

    # Check each strap bit of each tile
    problems = 0
    identities = {}
    for name, pins in tiles:
        if arguments.pin not in pins or not pins[arguments.pin]:
            print(f"tile_id_ties: {name}: {arguments.pin} is not connected")
            problems += 1
            continue
        values = []
        strap = bits(pins[arguments.pin])
        for position, bit in enumerate(strap):
            if bit in ("1'b0", "1'b1"):
                values.append(int(bit[-1]))
                continue
            ties = []
            others = []
            for cell, instance, pin in users.get(bit, []):
                prefix = next((kind for kind in TIE_OUTPUTS if cell.startswith(kind)), None)
                if prefix and pin == TIE_OUTPUTS[prefix][0]:
                    ties.append((instance, TIE_OUTPUTS[prefix][1]))
                elif cell == arguments.block and pin == arguments.pin:
                    continue
                else:
                    others.append(f"{cell} {instance}".strip() + (f" pin {pin}" if pin else ""))
            base = bit.split("[")[0].strip()
            if base in ports:
                others.append(f"{ports[base]} port {base}")
            if len(ties) == 1 and not others:
                values.append(ties[0][1])
                continue
            reason = "no tie cell" if not ties else f"tie cells {', '.join(instance for instance, _ in ties)}"
            if others:
                reason += ", also on " + ", ".join(others[:3])
            index = len(strap) - 1 - position
            print(f"tile_id_ties: {name}: {arguments.pin}[{index}] is on net {bit}: {reason}")
            problems += 1
            values.append(None)
        if None not in values:
            identity = int("".join(str(value) for value in values), 2)
            identities.setdefault(identity, []).append(name)
            print(f"tile_id_ties: {name}: {arguments.pin} tied to {len(values)}'d{identity}")

    # Every tile needs an id of its own
    for identity, names in sorted(identities.items()):
        if len(names) > 1:
            print(f"tile_id_ties: {', '.join(names)} share id {identity}")
            problems += 1

    if problems:
        print(f"tile_id_ties: {problems} problems in {len(tiles)} instances of {arguments.block}")
        print("FAIL: tile_id ties")
        return 1
    print(f"tile_id_ties: {len(tiles)} instances of {arguments.block}, every {arguments.pin} pin tied")
    print("PASS: tile_id ties")
    return 0


if __name__ == "__main__":
    sys.exit(main())
