#!/usr/bin/env python3
"""Cones of the registers that ECO 1 changes, and the edits that copy them."""

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
TIE = re.compile(r"^TIE")
FUNCTION = re.compile(r"(x\d+(p\d+)?|xp\d+)_ASAP7_75t_\w+$")


def function(master):
    return FUNCTION.sub("", master)


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6 or fields[0] not in ("I", "P"):
                    sys.exit(f"cones: FAIL: {path}:{number}: unparsed line")
                kind, name, master, pin, direction, net = fields
                if kind == "P":
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", name)
                    else:
                        self.loads.setdefault(net, []).append(("port", name))
                    continue
                self.masters[name] = master
                self.pins.setdefault(name, {})[pin] = (direction, net)
                if net == "-":
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        print(f"cones: {path}: {len(self.masters)} instances, {len(self.ports)} ports")

    def sequential(self, inst):
        return bool(SEQUENTIAL.match(self.masters[inst]))

    def inputs(self, inst):
        return sorted((pin, net) for pin, (direction, net) in self.pins[inst].items() if direction == "INPUT")

    def outputs(self, inst):
        return sorted((pin, net) for pin, (direction, net) in self.pins[inst].items() if direction == "OUTPUT")


def read_functions(paths):
    """Output functions of the kit's combinational cells, from Liberty."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = pin = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = function(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    if not functions:
        sys.exit("cones: FAIL: no cell functions read")
    return functions


class Simulation:
    """Values of every net over random patterns at the ports, register outputs and ties."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.of = {}

    def leaf(self, key):
        digest = hashlib.sha256(key.encode()).digest()
        value = int.from_bytes(digest * (self.width // 256 + 1), "little")
        return value & self.mask

    def net(self, start):
        netlist = self.netlist
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.of:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                sys.exit(f"cones: FAIL: net {net} has no driver")
            inst, pin = driver
            if inst == "port":
                self.of[net] = self.leaf("port " + pin)
                stack.pop()
                continue
            master = netlist.masters[inst]
            if netlist.sequential(inst):
                self.of[net] = self.leaf(f"register {inst} {pin}")
                stack.pop()
                continue
            inputs = netlist.inputs(inst)
            missing = [n for _, n in inputs if n not in self.of]
            if missing:
                stack.extend(missing)
                continue
            cell = self.functions.get(function(master), {})
            if pin not in cell:
                sys.exit(f"cones: FAIL: no function for {master} pin {pin}")
            values = {p: self.of[n] for p, n in inputs}
            value = eval(cell[pin], {}, values)
            if not inputs:
                value = -value
            self.of[net] = value & self.mask
            stack.pop()
        return self.of[start]


class Prover:
    """Proves two nets of two netlists equal over shared ports and register outputs."""

    def __init__(self, functions, solver, folder):
        self.functions = functions
        self.solver = solver
        self.folder = folder
        self.calls = 0

    def encode(self, netlist, start, tag, variables, clauses):
        def variable(key):
            return variables.setdefault(key, len(variables) + 1)

        stack = [start]
        done = set()
        while stack:
            net = stack.pop()
            if net in done:
                continue
            done.add(net)
            inst, pin = netlist.driver[net]
            if inst == "port":
                variables[(tag, net)] = variable(("port", pin))
                continue
            if netlist.sequential(inst):
                variables[(tag, net)] = variable(("register", inst, pin))
                continue
            output = variable((tag, net))
            inputs = netlist.inputs(inst)
            code = self.functions[function(netlist.masters[inst])][pin]
            names = [p for p, _ in inputs]
            for row in range(1 << len(inputs)):
                values = {p: (row >> i) & 1 for i, p in enumerate(names)}
                result = eval(code, {}, values) & 1
                clause = []
                for i, (_, input_net) in enumerate(inputs):
                    literal = variable((tag, input_net))
                    clause.append(-literal if (row >> i) & 1 else literal)
                clause.append(output if result else -output)
                clauses.append(clause)
            stack.extend(n for _, n in inputs)
        return variables[(tag, start)]

    def equal(self, first, first_net, second, second_net):
        variables = {}
        clauses = []
        a = self.encode(first, first_net, "first", variables, clauses)
        b = self.encode(second, second_net, "second", variables, clauses)
        clauses.append([a, b])
        clauses.append([-a, -b])
        self.calls += 1
        path = f"{self.folder}/miter.cnf"
        with open(path, "w") as cnf:
            cnf.write(f"p cnf {len(variables)} {len(clauses)}\n")
            for clause in clauses:
                cnf.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(self.solver + [path], capture_output=True, text=True, timeout=600)
        verdict = [line for line in result.stdout.splitlines() if line.startswith("s ")]
        if verdict == ["s UNSATISFIABLE"]:
            return True
        if verdict == ["s SATISFIABLE"]:
            return False
        sys.exit(f"cones: FAIL: the solver gave no answer for {first_net}: {result.stdout[:200]} {result.stderr[:200]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="dump of the release's synthesized netlist")
    parser.add_argument("--patched", required=True, help="dump of the patched RTL's synthesized netlist")
    parser.add_argument("--database", required=True, help="dump of the release's routed database")
    parser.add_argument("--changed", required=True, help="registers whose next state differs, one a line")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the combinational cells")
    parser.add_argument("--solver", default="z3 -dimacs")
    parser.add_argument("--tcl", required=True, help="edits for the routed database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--patterns", type=int, default=1024)
    args = parser.parse_args()

    release = Netlist(args.release)
    patched = Netlist(args.patched)
    database = Netlist(args.database)
    functions = read_functions(args.liberty)
    release_values = Simulation(release, functions, args.patterns)
    patched_values = Simulation(patched, functions, args.patterns)
    prover = Prover(functions, args.solver.split(), os.path.dirname(os.path.abspath(args.report)))

    # take the changed registers, and check them against simulation
    release_registers = {i for i in release.masters if release.sequential(i)}
    patched_registers = {i for i in patched.masters if patched.sequential(i)}
    if release_registers != patched_registers:
        sys.exit("cones: FAIL: the two netlists have different registers")
    changed = []
    with open(args.changed) as listing:
        for line in listing:
            name = line.strip()
            if not name:
                continue
            escaped = re.sub(r"([\[\]])", r"\\\1", name)
            register = escaped if escaped in patched_registers else name
            if register not in patched_registers or register not in database.masters:
                sys.exit(f"cones: FAIL: changed register {name} is not in both netlists and the database")
            changed.append(register)
    if not changed:
        sys.exit("cones: FAIL: no changed register listed")
    for register in sorted(patched_registers - set(changed)):
        for pin, net in patched.inputs(register):
            if patched_values.net(net) != release_values.net(release.pins[register][pin][1]):
                sys.exit(f"cones: FAIL: {register} {pin} differs in simulation but is not listed as changed")
    print(f"cones: {len(changed)} changed registers")

    # index the release's nets by their simulated values
    release_net_of = {}
    for net in release.driver:
        release_net_of.setdefault(release_values.net(net), []).append(net)

    def database_net(release_net):
        inst, pin = release.driver[release_net]
        if inst == "port":
            for load, load_pin in release.loads.get(release_net, []):
                if load != "port" and load in database.masters:
                    net = database.pins[load].get(load_pin, (None, "-"))[1]
                    if net != "-":
                        return net
            return None
        if inst not in database.masters:
            return None
        if not release.sequential(inst) and function(database.masters[inst]) != function(release.masters[inst]):
            return None
        net = database.pins[inst].get(pin, (None, "-"))[1]
        return None if net == "-" else net

    def proven_equal(patched_net):
        """A database net proven equal to the patched net, or None."""
        driver = patched.driver.get(patched_net)
        if driver is None:
            sys.exit(f"cones: FAIL: patched net {patched_net} has no driver")
        inst, pin = driver
        if inst == "port" or patched.sequential(inst):
            same = release.ports[pin][1] if inst == "port" else release.pins[inst][pin][1]
            return database_net(same)
        for release_net in release_net_of.get(patched_values.net(patched_net), []):
            net = database_net(release_net)
            if net is not None and prover.equal(patched, patched_net, release, release_net):
                return net
        return None

    # collect the cones down to nets that the database has, proven equal
    cone = []
    leaves = {}
    inside = set()
    pending = [patched.pins[r]["D"][1] for r in changed]
    while pending:
        net = pending.pop()
        if net in leaves or net in inside:
            continue
        found = proven_equal(net)
        if found is not None:
            leaves[net] = found
            continue
        inst, _ = patched.driver[net]
        if inst == "port" or patched.sequential(inst):
            sys.exit(f"cones: FAIL: {net} comes from {inst}, which the database lacks")
        inside.add(net)
        if inst not in cone:
            cone.append(inst)
        pending.extend(n for _, n in patched.inputs(inst))
    print(f"cones: {len(cone)} cells to copy, {len(leaves)} nets taken from the database, {prover.calls} proofs")

    # name the copies and their nets
    new_inst = {inst: f"{args.prefix}_cell_{index}" for index, inst in enumerate(sorted(cone))}
    new_net = {}
    for inst in sorted(cone):
        for pin, net in patched.outputs(inst):
            new_net[net] = f"{args.prefix}_net_{len(new_net)}"

    def target(net):
        return leaves[net] if net in leaves else new_net[net]

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by flow/eco1/cones.py from the release's and the patched netlists\n")
        for inst in sorted(cone):
            pins = " ".join(f"{p} {{{target(n)}}}" for p, n in patched.inputs(inst) + patched.outputs(inst))
            tcl.write(f"eco_cell {new_inst[inst]} {patched.masters[inst]} {{{pins}}}\n")
        for register in changed:
            tcl.write(f"eco_reconnect {{{register}}} D {{{target(patched.pins[register]['D'][1])}}}\n")

    with open(args.report, "w") as report:
        report.write(f"changed_registers {len(changed)}\n")
        for register in changed:
            report.write(f"register {register}\n")
        report.write(f"cone_cells {len(cone)}\n")
        report.write(f"database_nets {len(leaves)}\n")
        report.write(f"proofs {prover.calls}\n")
        for inst in sorted(cone):
            report.write(f"cell {new_inst[inst]} {patched.masters[inst]} {inst}\n")


if __name__ == "__main__":
    main()
