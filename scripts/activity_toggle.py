"""Toggle rate of the link flit bits in a power activity file"""

import argparse
import re
import sys

ENTRY = re.compile(r'^set "::so::activity\(((?:[^()\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
CLOCK_LINE = re.compile(r"^SIGNOFF clock (\S+) (\S+) (\d+)$")

# Rates are written with six significant digits, so a bit that toggles
# every cycle can read a little under one
ROUNDING = 1e-5


def fail(message, status=2):
    print(f"activity_toggle: FAILED: {message}", file=sys.stderr)
    sys.exit(status)


def read_package(path):
    text = open(path).read()
    values = {}
    for name in ("PORTS", "FLIT_WIDTH", "AGENTS", "TILES"):
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not found:
            fail(f"{path} has no localparam {name}")
        values[name] = int(found.group(1))
    return values


def read_activity(path):
    rates = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            # The annotation ends in the loop that applies it
            if line.startswith("foreach "):
                break
            found = ENTRY.match(line)
            if not found:
                fail(f"{path}:{number}: unparsed line: {line[:80]}")
            name = found.group(1).replace("\\", "")
            try:
                rate, duty = float(found.group(2)), float(found.group(3))
            except ValueError:
                fail(f"{path}:{number}: unparsed numbers: {line[:80]}")
            if rate < 0 or not 0 <= duty <= 1:
                fail(f"{path}:{number}: rate or duty out of range: {line[:80]}")
            rates[name] = rate
        else:
            fail(f"{path}: no closing loop, so the file is cut short")
    if not rates:
        fail(f"{path}: no activity entries")
    return rates


def link_ports(level, package):
    ports = []
    tile_ports = [f"{side}{port}" for port in range(package["PORTS"]) for side in ("rx", "tx")]
    if level == "xbar_tile":
        ports = tile_ports
    else:
        ports = [f"ag{agent:02d}_{side}" for agent in range(package["AGENTS"]) for side in ("rx", "tx")]
        ports += [f"u_tile{tile}.{port}" for tile in range(package["TILES"]) for port in tile_ports]
    return ports


def read_window(path, clock):
    with open(path) as file:
        for line in file:
            found = CLOCK_LINE.match(line.strip())
            if found and found.group(1) == clock:
                return float(found.group(2)), int(found.group(3))
    fail(f"{path} gives no period and cycle count of {clock}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="activity annotation from the sign-off power check")
    parser.add_argument("--level", required=True, choices=["xbar_tile", "xbar_top"])
    parser.add_argument("--package", default="rtl/xbar_pkg.sv")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--run-log", help="log of the simulation run, for its cycle count")
    parser.add_argument("--min-per-cycle", type=float, default=1.0)
    parser.add_argument("--report", help="file for the rate of every bit")
    args = parser.parse_args()

    # Read the package, the activity and the clock
    package = read_package(args.package)
    print(f"activity_toggle: reading {args.activity}")
    rates = read_activity(args.activity)
    if rates.get(args.clock, 0) <= 0:
        fail(f"{args.activity} has no toggling {args.clock}")
    cycles_per_s = rates[args.clock] / 2
    print(f"activity_toggle: {len(rates)} entries, {args.clock} at {1e9 / cycles_per_s:.4f} ns")
    cycles = None
    if args.run_log:
        period, cycles = read_window(args.run_log, args.clock)
        print(f"activity_toggle: the run lasts {cycles} cycles of {args.clock} at {period:g} ns")

    # Rate of each flit bit in toggles per clock cycle
    rows = []
    summary = []
    missing = []
    slow = []
    for port in link_ports(args.level, package):
        per_cycle = []
        for bit in range(package["FLIT_WIDTH"]):
            name = f"{port}_flit[{bit}]"
            if name not in rates:
                missing.append(name)
                continue
            value = rates[name] / cycles_per_s
            per_cycle.append(value)
            toggles = f"{value * cycles:.0f}" if cycles else "-"
            rows.append(f"{name}\t{value:.4f}\t{toggles}")
            if value < args.min_per_cycle * (1 - ROUNDING):
                slow.append(name)
        if per_cycle:
            summary.append((port, len(per_cycle), min(per_cycle), max(per_cycle)))

    # Report each port, and every bit into the report file
    for port, count, lowest, highest in summary:
        print(f"activity_toggle: {port:18s} {count:3d} bits, {lowest:.4f} to {highest:.4f} toggles a cycle")
    if args.report:
        with open(args.report, "w") as file:
            file.write(f"# Toggle rate of the link flit bits of {args.level} in {args.activity}\n")
            file.write(f"# clock {args.clock} at {1e9 / cycles_per_s:.4f} ns")
            file.write(f", {cycles} cycles in the run\n" if cycles else "\n")
            file.write("bit\ttoggles_per_cycle\ttoggles\n")
            file.write("\n".join(rows) + "\n")
        print(f"activity_toggle: wrote {args.report}")

    # Verdict
    if missing:
        fail(f"{len(missing)} flit bits have no activity, first {missing[0]}")
    total = sum(count for _, count, _, _ in summary)
    if slow:
        lowest = min(rates[name] / cycles_per_s for name in slow)
        print(f"activity_toggle: FAIL: {len(slow)} of {total} flit bits have under "
              f"{args.min_per_cycle:g} toggles a cycle (lowest {lowest:.4f}, first {slow[0]})")
        sys.exit(1)
    print(f"activity_toggle: PASS: all {total} flit bits have at least {args.min_per_cycle:g} toggles a cycle")


if __name__ == "__main__":
    main()
