"""Setup and hold checks of a cell's pins in a Liberty view"""

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def fail(message):
    print(f"liberty_checks: {message}")
    print("FAIL: liberty checks")
    sys.exit(1)


def tokens(text):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            fail(f"unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = found.end()
        word = found.group()
        if word.isspace() or word == "\\\n" or word.startswith("/*") or word.startswith("//"):
            continue
        yield word.strip('"') if word.startswith('"') else word


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(words):
    root = Group("root", [])
    stack = [root]
    words = list(words)
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            if len(stack) == 1:
                fail(f"unbalanced brace at token {index}")
            stack.pop()
            index += 1
            continue
        following = words[index + 1] if index + 1 < len(words) else ""

        # Simple attribute: name : value ;
        if following == ":":
            try:
                end = words.index(";", index)
            except ValueError:
                fail(f"attribute {word} has no closing semicolon")
            stack[-1].attributes[word] = " ".join(words[index + 2:end])
            index = end + 1
            continue

        # Group or complex attribute: name ( arguments ) { or ;
        if following != "(":
            fail(f"unparsed token {word!r} after {' '.join(words[max(0, index - 4):index])!r}")
        close = words.index(")", index)
        arguments = [item for item in words[index + 2:close] if item != ","]
        after = words[close + 1] if close + 1 < len(words) else ""
        if after == "{":
            group = Group(word, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            index = close + 2
        else:
            stack[-1].attributes.setdefault(word, " ".join(arguments))
            index = close + 2 if after == ";" else close + 1
    if len(stack) != 1:
        fail("the file ends inside a group")
    return root


def bus_bits(library, bus):
    type_name = bus.attributes.get("bus_type")
    bus_type = next((group for group in library.children("type") if group.name() == type_name), None)
    if bus_type is None:
        fail(f"bus {bus.name()} names type {type_name}, which the library does not define")
    first, last = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
    step = 1 if last >= first else -1
    return [f"{bus.name()}[{bit}]" for bit in range(first, last + step, step)]


def pin_checks(library, cell):
    checks = {}

    def add(name, timings):
        found = checks.setdefault(name, set())
        for timing in timings:
            found.add((timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "")))

    for pin in cell.children("pin"):
        for name in pin.arguments:
            add(name, pin.children("timing"))
    for bus in cell.children("bus"):
        bits = bus_bits(library, bus)
        for name in bits:
            add(name, bus.children("timing"))
        for pin in bus.children("pin"):
            for name in pin.arguments:
                if name not in checks:
                    fail(f"pin {name} lies outside the bits of bus {bus.name()}")
                add(name, pin.children("timing"))
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--library", required=True, help="expected library name")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--clock", required=True, help="related pin of every check")
    parser.add_argument("--pin", action="append", required=True, help="pin name or glob, such as 'scan_in[*]'")
    parser.add_argument("--check", action="append", default=None, help="timing types needed (default setup_rising, hold_rising)")
    args = parser.parse_args()
    needed = args.check or ["setup_rising", "hold_rising"]

    # Read the view
    print(f"liberty_checks: reading {args.liberty}")
    try:
        text = open(args.liberty).read()
    except OSError as error:
        fail(f"cannot read {args.liberty}: {error.strerror}")
    libraries = parse(tokens(text)).children("library")
    if len(libraries) != 1:
        fail(f"{args.liberty} holds {len(libraries)} library groups, not one")
    library = libraries[0]
    if library.name() != args.library:
        fail(f"library {library.name()}, expected {args.library}")
    cells = [cell for cell in library.children("cell") if cell.name() == args.cell]
    if len(cells) != 1:
        fail(f"library {library.name()} holds {len(cells)} cells named {args.cell}")
    checks = pin_checks(library, cells[0])
    print(f"liberty_checks: library {library.name()}, cell {args.cell}, {len(checks)} pins")

    # Every pin of every pattern needs each check against the clock
    missing = []
    for pattern in args.pin:
        names = sorted((name for name in checks if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not names:
            missing.append(f"no pin matches {pattern}")
            continue
        for name in names:
            have = sorted(kind for related, kind in checks[name] if related == args.clock)
            lacking = [kind for kind in needed if kind not in have]
            print(f"liberty_checks: {name:<12} against {args.clock}: {', '.join(have) if have else 'none'}")
            if lacking:
                missing.append(f"{name} has no {' or '.join(lacking)} against {args.clock}")
    for item in missing:
        print(f"liberty_checks: {item}")
    if missing:
        fail(f"{len(missing)} pins lack checks in {args.liberty}")
    print(f"PASS: liberty checks of {args.liberty}")


if __name__ == "__main__":
    main()
