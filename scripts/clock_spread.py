#!/usr/bin/env python3
"""Clock spread at the top's own flops, from clock_spread.tcl's files"""
import argparse
import sys

RING_DOMAIN = ("u_ring_master.", "u_ring_reset_sync.")


def read(path):
    arrivals = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"clock_spread: FAILED: {path}:{number}: cannot read '{line.rstrip()}'")
            pin, early, late = fields[0], float(fields[1]), float(fields[2])
            arrivals.append((pin, (early + late) / 2))
    if not arrivals:
        sys.exit(f"clock_spread: FAILED: {path} holds no flop")
    return arrivals


def span(values):
    return min(values), max(values)


parser = argparse.ArgumentParser()
parser.add_argument("--ring-flops", type=int, required=True, help="flops that clk_ring clocks in func")
parser.add_argument("runs", nargs="+", help="NAME=FILE")
args = parser.parse_args()

print(f"{'run':<10} {'flops':>6} {'spread':>7} {'clk_core flops':>22} {'ring domain':>22} {'ring_out':>22}")
for run in args.runs:
    name, path = run.split("=", 1)
    arrivals = read(path)
    ring = [time for pin, time in arrivals if pin.startswith(RING_DOMAIN)]
    core = [time for pin, time in arrivals if not pin.startswith(RING_DOMAIN)]
    ring_out = [time for pin, time in arrivals if pin.startswith("u_ring_master.ring_out")]
    if len(ring) != args.ring_flops or not ring_out:
        sys.exit(f"clock_spread: FAILED: {name} has {len(ring)} ring-domain flops, expected {args.ring_flops}")
    low, high = span([time for _, time in arrivals])
    cells = []
    for values in (core, ring, ring_out):
        first, last = span(values)
        cells.append(f"{first:7.1f} to {last:7.1f} ({last - first:4.1f})")
    print(f"{name:<10} {len(arrivals):>6} {high - low:7.1f} " + " ".join(f"{cell:>22}" for cell in cells))
