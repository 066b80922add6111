#!/usr/bin/env python3
"""The test clock mux's tree and its tap on clk_core, read from a top DEF"""
import collections
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "GCLK"}


def read_def(path):
    text = open(path).read()
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    places = {}
    pattern = r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, text[start:end]):
        places[match.group(1)] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    if not places:
        sys.exit(f"clock_subtree: FAILED: no placed component in {path}")
    start, end = text.index("\nNETS"), text.index("END NETS")
    driver, loads, output, inputs = {}, collections.defaultdict(list), {}, collections.defaultdict(dict)
    for block in text[start:end].split(";\n"):
        match = re.search(r"- (\S+)", block)
        if not match:
            continue
        net = match.group(1)
        head = re.split(r"\+ (?:ROUTED|USE|SOURCE)", block)[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if inst == "PIN":
                continue
            if pin in OUTPUTS:
                driver[net] = inst
                output[inst] = net
            else:
                loads[net].append((inst, pin))
                inputs[inst][pin] = net
    return places, driver, loads, output, inputs


def place(places, inst):
    master, x, y = places[inst]
    return f"{master} at ({x:.1f}, {y:.1f})"


def tree(places, loads, output, net, depth):
    flops = [inst for inst, pin in loads[net] if pin == "CLK"]
    others = [inst for inst, pin in loads[net] if pin != "CLK"]
    line = "  " * depth + f"{net}"
    if flops:
        xs = [places[inst][1] for inst in flops]
        ys = [places[inst][2] for inst in flops]
        ring_out = sum(1 for inst in flops if "ring_out" in inst)
        line += f": {len(flops)} flops, x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f}, {ring_out} ring_out"
    print(line)
    for inst in others:
        print("  " * (depth + 1) + f"{inst}, {place(places, inst)}")
        if inst in output:
            tree(places, loads, output, output[inst], depth + 2)


path = sys.argv[1]
places, driver, loads, output, inputs = read_def(path)
mux = [inst for inst in places if inst.startswith("u_ring_clock_mux/u_output")]
if len(mux) != 1:
    sys.exit(f"clock_subtree: FAILED: {len(mux)} output gates of u_ring_clock_mux in {path}")
print(f"Test clock mux output {place(places, mux[0])}")
tree(places, loads, output, output[mux[0]], 1)

# Walk from the mux's clk_core leg back to the port
leg = [inst for inst in places if inst.startswith("u_ring_clock_mux/u_test_leg")][0]
chain, inst = [], leg
while True:
    nets = [net for net in inputs[inst].values() if "clk_core" in net]
    if not nets:
        break
    net = nets[0]
    if net not in driver:
        break
    inst = driver[net]
    chain.append(f"{inst}, {place(places, inst)}")
print(f"Tap on clk_core: {len(chain)} buffers from the port to the mux's test leg")
for line in reversed(chain):
    print(f"  {line}")
