#!/usr/bin/env python3
# Hold trim on the agent inputs

import argparse
import collections
import math
import os
import subprocess
import sys
import time
from pathlib import Path

SESSIONS = [("func", "FF"), ("func", "SS"), ("shift", "FF"), ("shift", "SS")]
SMALLER = {
    "HB4xp67_ASAP7_75t_R": "HB3xp67_ASAP7_75t_R",
    "HB3xp67_ASAP7_75t_R": "HB2xp67_ASAP7_75t_R",
    "HB2xp67_ASAP7_75t_R": "HB1xp67_ASAP7_75t_R",
}


class Failed(Exception):
    pass


def say(text):
    print(f"trim: {text}", flush=True)


def number(text):
    value = float(text)
    if math.isnan(value):
        raise Failed(f"not a number: {text}")
    return value


class Session:
    """One timing session of the router, one mode at one corner"""

    def __init__(self, args, mode, corner, log_dir):
        self.name = f"{mode}_{corner}"
        self.corner = corner
        env = dict(os.environ)
        env.update({
            "TRIM_NAME": self.name,
            "TRIM_CORNER": corner,
            "TRIM_DB": args.db,
            "TRIM_SPEF": args.spef,
            "TRIM_SDC": args.func_sdc if mode == "func" else args.shift_sdc,
            "TRIM_TILE_LIB": args.tile_lib[f"{mode}_{corner}"],
        })
        self.log = open(Path(log_dir) / f"{self.name}.log", "w")
        self.process = subprocess.Popen(
            args.timer + ["-no_splash", "-exit", args.session],
            stdin=subprocess.PIPE, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
            text=True, env=env, bufsize=1)
        self.answer()

    def send(self, command):
        self.process.stdin.write(command + "\n")
        self.process.stdin.flush()

    def answer(self):
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise Failed(f"session {self.name} ended; see {self.log.name}")
            self.log.write(line)
            if line.startswith("trim: ready"):
                return ""
            if line.startswith("= "):
                return line[2:].rstrip("\n")
            if line.startswith("! "):
                raise Failed(f"session {self.name}: {line[2:].strip()}")

    def close(self):
        try:
            self.send("exit")
        except BrokenPipeError:
            pass
        self.process.wait(timeout=120)
        self.log.close()


def ask(sessions, command):
    for session in sessions:
        session.send(command)
    return [session.answer() for session in sessions]


def tcl_list(text):
    """Split a Tcl list of plain words and braced groups"""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char == " " and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise Failed(f"unbalanced answer: {text[:200]}")
    if word:
        items.append(word)
    return items


def pin_slacks(text):
    words = tcl_list(text)
    if len(words) % 3:
        raise Failed(f"unparsed slacks: {text[:200]}")
    return {words[i]: (number(words[i + 1]), number(words[i + 2])) for i in range(0, len(words), 3)}


def read_cells(path):
    cells = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 9:
            raise Failed(f"unparsed line in {path}: {line.strip()}")
        name, master, in_net, out_net, hold, setup, delay, loads, port = fields
        cells[name] = dict(master=master, in_net=in_net, out_net=out_net, hold=number(hold),
                           setup=number(setup), delay=number(delay), loads=int(loads), port=port)
    return cells


def read_extra(path):
    """Extra hold margin of each hold cell, in ps, from earlier rounds"""
    extra = {}
    if path:
        for line in open(path):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Failed(f"unparsed line in {path}: {line.strip()}")
            extra[fields[0]] = number(fields[1])
    return extra


def judge(before, after, margin, setup_floor):
    """Problems with an edit in one session: each load that ends below the
    hold margin or the setup floor and is worse than it was"""
    problems = []
    for pin, (hold, setup) in after.items():
        old_hold, old_setup = before.get(pin, (math.inf, math.inf))
        if hold < margin and hold < old_hold:
            problems.append(f"{pin} hold {hold:.1f}")
        if setup < setup_floor and setup < old_setup:
            problems.append(f"{pin} setup {setup:.1f}")
    return problems


def decide(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    sessions = [Session(args, mode, corner, out) for mode, corner in SESSIONS]
    names = [session.name for session in sessions]
    say(f"{len(sessions)} sessions loaded in {time.time() - started:.0f} s")

    # Start figures, hold cells and endpoints of each session
    floors = {}
    for session, answer in zip(sessions, ask(sessions, "start")):
        hold, setup = map(number, tcl_list(answer))
        floors[session.name] = setup
        say(f"{session.name}: worst hold {hold:.1f} ps, worst setup {setup:.1f} ps")
    cells = {}
    for session in sessions:
        session.send(f"cells {out}/cells_{session.name}.tsv {'every' if args.every else 'only'}")
        session.send(f"endpoints {out}/endpoints_{session.name}.tsv")
    for session in sessions:
        counts = [session.answer(), session.answer()]
        cells[session.name] = read_cells(out / f"cells_{session.name}.tsv")
        say(f"{session.name}: {counts[0]} hold cells on agent and host inputs, {counts[1]} endpoints")
    first = cells[names[0]]
    for name in names[1:]:
        if set(cells[name]) != set(first):
            raise Failed(f"sessions {names[0]} and {name} find different hold cells")

    # Cells that an earlier round's verification kept as they are
    held = set()
    if args.keep:
        held = {line.strip() for line in open(args.keep) if line.strip()}
        unknown = held - set(first)
        if unknown:
            raise Failed(f"{len(unknown)} cells to keep are no hold cells of the inputs, such as {sorted(unknown)[0]}")
        say(f"{len(held)} cells kept as they are, from {args.keep}")

    # Extra margins that an earlier round's verification gave the hold cells
    # of a chain whose routed loads fell below the margin
    extra = read_extra(args.extra)
    unknown = set(extra) - set(first)
    if unknown:
        raise Failed(f"{len(unknown)} cells with an extra margin are no hold cells of the inputs, such as {sorted(unknown)[0]}")
    if extra:
        say(f"{len(extra)} cells with an extra margin of {min(extra.values()):.1f} to {max(extra.values()):.1f} ps, from {args.extra}")

    def need(name, cell):
        return args.margins[name] + args.estimate_allowance + extra.get(cell, 0.0)

    # Take out the cheapest cells first, so that more of them go. A cell whose
    # own delay exceeds what its path can spare is kept without an edit.
    order = sorted(first, key=lambda cell: (max(cells[name][cell]["delay"] for name in names), cell))
    decisions = open(out / "decisions.tsv", "w")
    removed, kept = [], []
    for index, cell in enumerate(order, 1):
        if cell in held:
            kept.append(cell)
            decisions.write(f"keep\t{cell}\t{first[cell]['master']}\t{first[cell]['in_net']}\t"
                            f"{first[cell]['out_net']}\tkept by an earlier verification\n")
            continue
        short = []
        for session, answer in zip(sessions, ask(sessions, f"probe {cell}")):
            hold, delay = map(number, tcl_list(answer))
            if hold - delay < need(session.name, cell):
                short.append(f"{session.name} {hold - delay:.1f} ps after its delay")
        if short:
            kept.append(cell)
            decisions.write(f"keep\t{cell}\t{first[cell]['master']}\t{first[cell]['in_net']}\t"
                            f"{first[cell]['out_net']}\t{short[0]}\n")
            continue
        answers = ask(sessions, f"remove {cell}")
        problems = []
        for session, answer in zip(sessions, answers):
            before, after = (pin_slacks(part) for part in tcl_list(answer))
            problems += [f"{session.name} {problem}" for problem in
                         judge(before, after, need(session.name, cell), floors[session.name])]
        if problems:
            ask(sessions, f"restore {cell}")
            kept.append(cell)
            decisions.write(f"keep\t{cell}\t{first[cell]['master']}\t{first[cell]['in_net']}\t"
                            f"{first[cell]['out_net']}\t{problems[0]}\n")
        else:
            removed.append(cell)
            decisions.write(f"remove\t{cell}\t{first[cell]['master']}\t{first[cell]['in_net']}\t"
                            f"{first[cell]['out_net']}\t\n")
        if index % 250 == 0 or index == len(order):
            decisions.flush()
            say(f"removal {index} of {len(order)}: {len(removed)} removed, {len(kept)} kept, "
                f"{time.time() - started:.0f} s")

    # Give the kept cells smaller delay cells, one step at a time
    resized = {}
    for cell in kept:
        if cell in held:
            continue
        master = first[cell]["master"]
        while master in SMALLER:
            smaller = SMALLER[master]
            answers = ask(sessions, f"swap {cell} {smaller}")
            problems = []
            for session, answer in zip(sessions, answers):
                before, after = (pin_slacks(part) for part in tcl_list(answer))
                problems += judge(before, after, need(session.name, cell), floors[session.name])
            if problems:
                ask(sessions, f"swap {cell} {master}")
                break
            master = smaller
        if master != first[cell]["master"]:
            resized[cell] = master
            decisions.write(f"resize\t{cell}\t{first[cell]['master']}\t{first[cell]['in_net']}\t"
                            f"{first[cell]['out_net']}\t{master}\n")
    say(f"resizing: {len(resized)} of {len(kept)} kept cells take a smaller delay cell")

    # Give the output buffers of the named ports whose setup slack at the slow
    # corner lies below the floor the strongest listed cell that keeps every
    # session's loads and port within the margins
    upsized, moved = {}, {}
    if args.speed_ports:
        slow = [session for session in sessions if session.name == "func_SS"]
        if not slow:
            raise Failed("no func_SS session for the speed ports")
        ports = tcl_list(ask(slow, f"port_names {{{args.speed_ports}}}")[0])
        if not ports:
            raise Failed(f"no port matches {args.speed_ports}")
        for port in ports:
            _, setup = map(number, tcl_list(ask(slow, f"port_slacks {port}")[0]))
            if setup >= args.speed_floor:
                continue
            driver = ask(slow, f"port_driver {port}")[0]
            master, in_net, out_net = tcl_list(ask(slow, f"cell_info {driver}")[0])
            if not driver.startswith("output"):
                say(f"speed: {port} is driven by {driver}, no output buffer; left as it is")
                continue
            best, best_setup = master, setup
            for candidate in args.speed_masters.split(","):
                problems = []
                port_setup = None
                for session, answer in zip(sessions, ask(sessions, f"swap_driver {port} {candidate}")):
                    before, after = (pin_slacks(part) for part in tcl_list(answer))
                    problems += judge(before, after, args.margins[session.name] + args.estimate_allowance,
                                      floors[session.name])
                    if session.name == "func_SS":
                        port_setup = after[port][1]
                if not problems and port_setup > best_setup:
                    best, best_setup = candidate, port_setup
            ask(sessions, f"swap_driver {port} {best}")
            if best != master:
                upsized[driver] = best
                decisions.write(f"upsize\t{driver}\t{master}\t{in_net}\t{out_net}\t{best}\n")
            say(f"speed: {port} {driver} {master} -> {best}, setup {setup:.1f} -> {best_setup:.1f} ps at func_SS")
            if best_setup >= args.speed_floor:
                continue

            # Then the buffer that drives the output buffer, where there is one
            upstream = ask(slow, f"port_upstream {port}")[0]
            up_master, up_in, up_out = tcl_list(ask(slow, f"cell_info {upstream}")[0])
            if not up_master.startswith("BUF"):
                # A logic gate drives the long wire to the output buffer: the
                # buffer moves beside the gate and drives the wire itself. The
                # session cannot estimate a moved cell's wires, so the routed
                # layout's verification and sign-off judge the move.
                moved[driver] = upstream
                decisions.write(f"move\t{driver}\t{best}\t{in_net}\t{out_net}\t{upstream}\n")
                say(f"speed: {port} {driver} moves beside {upstream} ({up_master})")
                continue
            up_best, up_setup = up_master, best_setup
            for candidate in args.speed_masters.split(",") + args.speed_upstream.split(","):
                problems = []
                port_setup = None
                for session, answer in zip(sessions, ask(sessions, f"swap_upstream {port} {candidate}")):
                    before, after = (pin_slacks(part) for part in tcl_list(answer))
                    problems += judge(before, after, args.margins[session.name] + args.estimate_allowance,
                                      floors[session.name])
                    if session.name == "func_SS":
                        port_setup = after[port][1]
                if not problems and port_setup > up_setup:
                    up_best, up_setup = candidate, port_setup
            ask(sessions, f"swap_upstream {port} {up_best}")
            if up_best != up_master:
                upsized[upstream] = up_best
                decisions.write(f"upsize\t{upstream}\t{up_master}\t{up_in}\t{up_out}\t{up_best}\n")
            say(f"speed: {port} {upstream} {up_master} -> {up_best}, setup {best_setup:.1f} -> {up_setup:.1f} ps at func_SS")
    decisions.close()

    # End figures of each session
    for session, answer in zip(sessions, ask(sessions, "worst")):
        hold, setup = map(number, tcl_list(answer))
        say(f"{session.name}: worst hold {hold:.1f} ps, worst setup {setup:.1f} ps after the edits")
    for session in sessions:
        session.close()

    with open(out / "edits.txt", "w") as edits:
        for cell in removed:
            edits.write(f"remove {cell}\n")
        for cell, master in resized.items():
            edits.write(f"resize {cell} {master}\n")
        for cell, master in upsized.items():
            edits.write(f"upsize {cell} {master}\n")
        for cell, beside in moved.items():
            edits.write(f"move {cell} {beside}\n")
    by_master = collections.Counter(first[cell]["master"] for cell in removed)
    say("removed by cell: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    by_step = collections.Counter((first[cell]["master"], master) for cell, master in resized.items())
    say("resized: " + ", ".join(f"{old} to {new} {count}" for (old, new), count in sorted(by_step.items())))
    say(f"{len(first)} hold cells, {len(removed)} removed, {len(resized)} resized, "
        f"{len(first) - len(removed)} left, in {time.time() - started:.0f} s")


def start_sessions(args, db, spef, out, label=""):
    started = time.time()
    saved = (args.db, args.spef)
    args.db, args.spef = db, spef
    sessions = [Session(args, mode, corner, out) for mode, corner in SESSIONS]
    args.db, args.spef = saved
    say(f"{label}{len(sessions)} sessions loaded in {time.time() - started:.0f} s")
    return sessions


def path_groups(sessions):
    groups = {}
    for session, answer in zip(sessions, ask(sessions, "groups")):
        words = tcl_list(answer)
        for i in range(0, len(words), 3):
            groups[(session.name, words[i])] = tuple(None if word == "none" else number(word) for word in words[i + 1:i + 3])
    return groups


def survey(args):
    """Figures of the released layout alone: hold cells, endpoints, groups"""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sessions = start_sessions(args, args.db, args.spef, out)
    for session in sessions:
        session.send(f"cells {out}/cells_{session.name}.tsv")
        session.send(f"endpoints {out}/endpoints_{session.name}.tsv")
    for session in sessions:
        cells, endpoints = session.answer(), session.answer()
        say(f"{session.name}: {cells} hold cells on agent and host inputs, {endpoints} endpoints")
    with open(out / "groups.tsv", "w") as file:
        for (name, group), (hold, setup) in sorted(path_groups(sessions).items()):
            file.write(f"{name}\t{group}\t{hold}\t{setup}\n")
    for session in sessions:
        session.close()


def quantile(values, part):
    values = sorted(values)
    return values[min(len(values) - 1, int(part * len(values)))]


def margin(args):
    """Hold slack of the router's sessions against sign-off's on the
    agent-input endpoints, from a survey and sign-off's timing folder"""
    survey_dir, timing = Path(args.survey), Path(args.signoff_timing)
    worst = -math.inf
    rows = []
    for mode, corner in SESSIONS:
        table = timing / mode / corner / "sta.tsv"
        if not table.is_file():
            raise Failed(f"missing {table}")
        signoff = {}
        for line in open(table):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min" and fields[2] == "hold" and fields[3] == "0":
                signoff[fields[5]] = number(fields[4]) * 1000.0
        if not signoff:
            raise Failed(f"no hold slacks in {table}")
        differences = []
        for line in open(survey_dir / f"endpoints_{mode}_{corner}.tsv"):
            pin, hold, _ = line.rstrip("\n").split("\t")
            hold = number(hold)
            if pin not in signoff:
                raise Failed(f"{mode} {corner}: sign-off has no hold slack at {pin}")
            if math.isinf(hold) or abs(hold) > 1e6:
                continue
            differences.append(hold - signoff[pin])
        if not differences:
            raise Failed(f"{mode} {corner}: no endpoint compared")
        worst = max(worst, max(differences))
        rows.append((mode, corner, len(differences), min(differences), quantile(differences, 0.5),
                     quantile(differences, 0.9), max(differences)))
    say("router's session less sign-off, hold slack at the agent-input endpoints (ps):")
    say(f"{'mode':6} {'corner':6} {'endpoints':>9} {'least':>7} {'median':>7} {'9/10':>7} {'most':>7}")
    for mode, corner, count, least, median, ninth, most in rows:
        say(f"{mode:6} {corner:6} {count:9d} {least:7.1f} {median:7.1f} {ninth:7.1f} {most:7.1f}")
    say(f"largest optimism of the router's session: {worst:.1f} ps")


def chains(cells):
    """Hold cells upstream and downstream of each, through their nets"""
    by_in = collections.defaultdict(list)
    for name, cell in cells.items():
        by_in[cell["in_net"]].append(name)
    below = {}
    def walk(name):
        if name not in below:
            found = set()
            for child in by_in.get(cells[name]["out_net"], []):
                found.add(child)
                found |= walk(child)
            below[name] = found
        return below[name]
    for name in cells:
        walk(name)
    above = collections.defaultdict(set)
    for name, children in below.items():
        for child in children:
            above[child].add(name)
    return {name: below[name] | above[name] for name in cells}


def expect(args):
    """Cells that a delay-only model of the released layout would take out
    or resize: each cell's own delay, and an allowance for the flop's hold
    time, against the slack through it at every session"""
    survey_dir = Path(args.survey)
    cells = {f"{mode}_{corner}": read_cells(survey_dir / f"cells_{mode}_{corner}.tsv") for mode, corner in SESSIONS}
    names = list(cells)
    first = cells[names[0]]
    related = chains(first)
    medians = {}
    for name in names:
        by_master = collections.defaultdict(list)
        for cell in cells[name].values():
            by_master[cell["master"]].append(cell["delay"])
        medians[name] = {master: quantile(delays, 0.5) for master, delays in by_master.items()}
    say("hold slack through each cell (ps), and its own delay by cell (count, median ps):")
    for name in names:
        slacks = [cell["hold"] for cell in cells[name].values()]
        say(f"{name:9} least {min(slacks):6.1f}  1/10 {quantile(slacks, 0.1):6.1f}  median {quantile(slacks, 0.5):6.1f}"
            f"  9/10 {quantile(slacks, 0.9):6.1f}  most {max(slacks):6.1f}   "
            + ", ".join(f"{master.split('_')[0]} {sum(1 for cell in cells[name].values() if cell['master'] == master)}"
                        f" {delay:.1f}" for master, delay in sorted(medians[name].items())))
    outputs = {cell["out_net"] for cell in first.values()}
    heads = [name for name, cell in first.items() if cell["in_net"] not in outputs]
    chain_cells = collections.Counter(1 + len(related[head]) for head in heads)
    say("chains by cells: " + ", ".join(f"{size} {count}" for size, count in sorted(chain_cells.items())))
    for allowance in args.allowance:
        spent = {name: collections.Counter() for name in names}
        removed, resized = set(), 0
        order = sorted(first, key=lambda cell: (max(cells[name][cell]["delay"] for name in names), cell))
        for cell in order:
            if all(cells[name][cell]["hold"] - spent[name][cell] - cells[name][cell]["delay"] - allowance
                   >= args.margins[name] for name in names):
                removed.add(cell)
                for name in names:
                    delay = cells[name][cell]["delay"]
                    for other in related[cell] | {cell}:
                        spent[name][other] += delay
        for cell in order:
            if cell in removed or first[cell]["master"] not in SMALLER:
                continue
            smaller = SMALLER[first[cell]["master"]]
            if all(smaller in medians[name] and cells[name][cell]["hold"] - spent[name][cell] - allowance
                   - (medians[name][first[cell]["master"]] - medians[name][smaller]) >= args.margins[name]
                   for name in names):
                resized += 1
                for name in names:
                    saved = medians[name][first[cell]["master"]] - medians[name][smaller]
                    for other in related[cell] | {cell}:
                        spent[name][other] += saved
        by_master = collections.Counter(first[cell]["master"] for cell in removed)
        say(f"allowance {allowance:.1f} ps: {len(removed)} removed ("
            + ", ".join(f"{master.split('_')[0]} {count}" for master, count in sorted(by_master.items()))
            + f"), {resized} resized, {len(first) - len(removed)} of {len(first)} left")


def write_keep(args, session, setup_pins, short, out):
    """For each load below the hold margin, the edited hold cells joined to
    it through the release's hold cells take an extra margin of what the load
    lacked, for the next round; those joined to a load below the setup floor
    are kept as they are"""
    pins = sorted(set(setup_pins) | set(short))
    (out / "failing_pins.txt").write_text("".join(f"{pin}\n" for pin in pins))
    session.send(f"pin_nets {out}/failing_pins.txt {out}/failing_nets.tsv")
    session.answer()
    cells = read_cells(Path(args.decisions) / f"cells_{session.name}.tsv")
    edited = set()
    for line in open(Path(args.decisions) / "decisions.tsv"):
        action, cell = line.split("\t")[:2]
        if action in ("remove", "resize"):
            edited.add(cell)
    keep = set()
    if args.keep:
        keep = {line.strip() for line in open(args.keep) if line.strip()}
    extra = read_extra(args.extra)
    raised = {}
    by_net = collections.defaultdict(list)
    for name, cell in cells.items():
        by_net[cell["in_net"]].append(name)
        by_net[cell["out_net"]].append(name)
    for line in open(out / "failing_nets.tsv"):
        pin, net = line.rstrip("\n").split("\t")

        # every hold cell joined to the pin's net through hold cells: those
        # before and after it, and those beside it on a shared net
        joined, nets, seen = set(), [net], set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell in by_net.get(net, []):
                if cell in edited:
                    joined.add(cell)
                nets += [cells[cell]["in_net"], cells[cell]["out_net"]]
        if pin in setup_pins:
            keep |= joined
        if pin in short:
            for cell in joined:
                raised[cell] = max(raised.get(cell, 0.0), short[pin])
    for cell, lack in raised.items():
        extra[cell] = extra.get(cell, 0.0) + lack
    (out / "keep.txt").write_text("".join(f"{cell}\n" for cell in sorted(keep)))
    (out / "extra.txt").write_text("".join(f"{cell}\t{extra[cell]:.1f}\n" for cell in sorted(extra)))
    say(f"{len(keep)} edited cells joined to {len(set(setup_pins))} pins below the setup floor written to {out}/keep.txt")
    say(f"{len(raised)} edited cells joined to {len(short)} pins below the hold margin take more margin, "
        f"{len(extra)} in all, written to {out}/extra.txt")


def verify(args):
    """Time the trimmed layout and the release side by side: every load of
    a changed net must keep the margin and the release's worst setup, or
    be no worse than in the release"""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    nets = set()
    edits = collections.Counter()
    for line in open(Path(args.decisions) / "decisions.tsv"):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            raise Failed(f"unparsed decision: {line.strip()}")
        action, cell, master, in_net, out_net, _ = fields
        if action == "remove":
            nets.add(in_net)
        elif action in ("resize", "upsize", "move"):
            nets.update([in_net, out_net])
        edits[action] += 1
    (out / "nets.txt").write_text("".join(f"{net}\n" for net in sorted(nets)))
    say(f"{edits['remove']} removals and {edits['resize']} resizes, {len(nets)} nets named")
    (out / "final").mkdir(exist_ok=True)
    (out / "start").mkdir(exist_ok=True)
    final = start_sessions(args, args.db, args.spef, out / "final", "trimmed layout: ")
    start = start_sessions(args, args.start_db, args.start_spef, out / "start", "released layout: ")
    floors = {}
    for session, answer in zip(start, ask(start, "start")):
        floors[session.name] = number(tcl_list(answer)[1])
    problems, checked, short = [], 0, {}
    for session, other in zip(final, start):
        session.send(f"net_load_slacks {out}/nets.txt {out}/loads_{session.name}.tsv")
        count = int(session.answer())
        pins = [line.split("\t")[1] for line in open(out / f"loads_{session.name}.tsv")]
        (out / f"pins_{session.name}.txt").write_text("".join(f"{pin}\n" for pin in pins))
        other.send(f"named_slacks {out}/pins_{session.name}.txt {out}/release_{session.name}.tsv")
        other.answer()
        release = {}
        for line in open(out / f"release_{session.name}.tsv"):
            pin, hold, setup = line.rstrip("\n").split("\t")
            release[pin] = (number(hold), number(setup))
        for line in open(out / f"loads_{session.name}.tsv"):
            net, pin, hold, setup = line.rstrip("\n").split("\t")
            hold, setup = number(hold), number(setup)
            old_hold, old_setup = release[pin]
            checked += 1
            if hold < args.margins[session.name] and hold < old_hold:
                problems.append(f"{session.name} {pin} hold {hold:.1f} ps, release {old_hold:.1f} ps")
                short[pin] = max(short.get(pin, 0.0), args.margins[session.name] - hold + 1.0)
            if setup < floors[session.name] and setup < old_setup:
                problems.append(f"{session.name} {pin} setup {setup:.1f} ps, release {old_setup:.1f} ps")
        say(f"{session.name}: {count} loads of changed nets timed")
    groups_start, groups_final = path_groups(start), path_groups(final)
    say("worst slack by path group, release and trimmed (ps):")
    for key in sorted(groups_start):
        old, new = groups_start[key], groups_final.get(key, (None, None))
        text = lambda value: "none" if value is None else f"{value:.1f}"
        say(f"{key[0]:9} {key[1]:12} hold {text(old[0]):>7} -> {text(new[0]):>7}   setup {text(old[1]):>7} -> {text(new[1]):>7}")
    for session, answer in zip(final, ask(final, "worst")):
        hold, setup = map(number, tcl_list(answer))
        say(f"{session.name}: worst hold {hold:.1f} ps, worst setup {setup:.1f} ps, trimmed")
    margins = ", ".join(f"{name} {value} ps" for name, value in args.margins.items())
    for problem in problems[:50]:
        say(f"below the margin: {problem}")
    if problems:
        write_keep(args, start[0], [problem.split()[1] for problem in problems if problem.split()[2] == "setup"],
                   short, out)
        for session in final + start:
            session.close()
        print(f"FAIL: {len(problems)} of {checked} load slacks on changed nets below the margin "
              f"({margins}) or the release's worst setup", flush=True)
        return 1
    for session in final + start:
        session.close()
    print(f"PASS: {checked} load slacks on changed nets keep the margin ({margins}) and the release's worst setup, "
          f"or are no worse than in the release", flush=True)
    return 0


def recover(args):
    """Give the named flops of the trimmed, routed layout the cell of the
    same footprint that draws less power, wherever every session keeps its
    loads within the hold margin and, at the slow corner, above the setup
    floor. The wires stay as they are, so the sessions read the layout's
    own extraction and no estimate."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    sessions = start_sessions(args, args.db, args.spef, out)
    floors = {}
    for session, answer in zip(sessions, ask(sessions, "start")):
        hold, setup = map(number, tcl_list(answer))
        floors[session.name] = args.recover_floor if session.corner == "SS" else setup
        say(f"{session.name}: worst hold {hold:.1f} ps, worst setup {setup:.1f} ps")
    names, slacks = None, {}
    for session in sessions:
        session.send(f"flops {{{args.recover_pattern}}} {args.recover_from} {out}/flops_{session.name}.tsv")
    for session in sessions:
        session.answer()
    for session in sessions:
        rows = [line.rstrip("\n").split("\t") for line in open(out / f"flops_{session.name}.tsv")]
        if any(len(row) != 3 for row in rows):
            raise Failed(f"unparsed line in {out}/flops_{session.name}.tsv")
        if names is None:
            names = [row[0] for row in rows]
        elif names != [row[0] for row in rows]:
            raise Failed(f"sessions {sessions[0].name} and {session.name} list the flops apart")
        slacks[session.name] = [(number(row[1]), number(row[2])) for row in rows]
    if not names:
        raise Failed(f"no {args.recover_from} under {args.recover_pattern}")
    say(f"{len(names)} flops {args.recover_from} under {args.recover_pattern}")

    # A flop whose D pin or QN loads already lie near the floor at the slow
    # corner cannot take the slower cell: leave it out unasked
    clock_to_output = 35.0
    order = [index for index in range(len(names))
             if all(slacks[name][index][0] >= args.recover_floor and
                    slacks[name][index][1] >= args.recover_floor + clock_to_output
                    for name in slacks if name.endswith("_SS"))]
    say(f"{len(order)} flops keep the floor of {args.recover_floor} ps with {clock_to_output} ps to spare at SS")

    swapped = []

    def problems_of(answers):
        found = []
        for session, answer in zip(sessions, answers):
            before, after = (pin_slacks(part) for part in tcl_list(answer))
            found += [f"{session.name} {problem}" for problem in
                      judge(before, after, args.margins[session.name], floors[session.name])]
        return found

    def attempt(batch):
        answers = ask(sessions, "swap_flops {" + " ".join(map(str, batch)) + "} " + args.recover_to)
        problems = problems_of(answers)
        if not problems:
            swapped.extend(batch)
            return
        ask(sessions, "swap_flops {" + " ".join(map(str, batch)) + "} " + args.recover_from)
        if len(batch) == 1:
            refused[batch[0]] = problems[0]
            return
        attempt(batch[:len(batch) // 2])
        attempt(batch[len(batch) // 2:])

    # A flop refused for the hold of its SI pin may pass once the flop before
    # it on the scan chain has the slower cell: ask again while any passes
    refused = {}
    remaining = order
    for round_number in range(1, 4):
        refused = {}
        before = len(swapped)
        for start in range(0, len(remaining), 64):
            attempt(remaining[start:start + 64])
        say(f"recovery pass {round_number}: {len(swapped) - before} of {len(remaining)} swapped, "
            f"{time.time() - started:.0f} s")
        remaining = sorted(refused)
        if len(swapped) == before or not remaining:
            break
    reasons = collections.Counter(f"{problem.split()[1].rsplit('/', 1)[-1]} {problem.split()[2]}"
                                  for problem in refused.values())
    for index in remaining[:10]:
        say(f"kept {names[index]}: {refused[index]}")
    say(f"{len(remaining)} flops kept, by the pin that refused them: "
        + ", ".join(f"{pin} {count}" for pin, count in reasons.most_common()))
    for session, answer in zip(sessions, ask(sessions, "worst")):
        hold, setup = map(number, tcl_list(answer))
        say(f"{session.name}: worst hold {hold:.1f} ps, worst setup {setup:.1f} ps after the recovery")
    for session in sessions:
        session.close()
    with open(out / "recover_edits.txt", "w") as edits:
        for index in sorted(swapped):
            edits.write(f"{names[index]}\t{args.recover_from}\t{args.recover_to}\n")
    say(f"{len(swapped)} of {len(names)} flops take {args.recover_to}, in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["survey", "margin", "expect", "decide", "verify", "recover"])
    parser.add_argument("--timer", help="command of the router's timing session")
    parser.add_argument("--session")
    parser.add_argument("--db")
    parser.add_argument("--spef")
    parser.add_argument("--start-db")
    parser.add_argument("--start-spef")
    parser.add_argument("--decisions")
    parser.add_argument("--func-sdc")
    parser.add_argument("--shift-sdc")
    parser.add_argument("--tile-views", help="folder of the tile's Liberty views")
    parser.add_argument("--margin", action="append", help="hold margin of a session, as func_FF=PS")
    parser.add_argument("--survey", help="folder of a survey")
    parser.add_argument("--signoff-timing", help="sign-off's timing folder of the released top")
    parser.add_argument("--allowance", type=float, action="append", help="hold time allowance of the model, ps")
    parser.add_argument("--keep", help="cells that decide must keep, one a line")
    parser.add_argument("--extra", help="extra hold margin of cells, as CELL<tab>PS lines")
    parser.add_argument("--every", action="store_true",
                        help="take every hold cell, not only those that the agent and host inputs alone reach")
    parser.add_argument("--speed-ports", help="output ports whose buffers decide may strengthen")
    parser.add_argument("--speed-floor", type=float, help="setup slack at func_SS below which a port's buffer is strengthened, ps")
    parser.add_argument("--speed-masters", help="cells to try for those buffers, with commas between them")
    parser.add_argument("--speed-upstream", default="",
                        help="further cells to try for the buffer ahead of an output buffer, with commas between them")
    parser.add_argument("--estimate-allowance", type=float,
                        help="ps that decide adds to each margin for the estimated wires of changed nets")
    parser.add_argument("--recover-pattern", help="instances whose flops the recovery may swap")
    parser.add_argument("--recover-from", help="the flop cell to swap from")
    parser.add_argument("--recover-to", help="the flop cell of the same footprint to swap to")
    parser.add_argument("--recover-floor", type=float, help="setup slack at SS that every swapped flop's pins keep, ps")
    parser.add_argument("--out")
    args = parser.parse_args()
    needs = {
        "survey": ["timer", "session", "db", "spef", "func_sdc", "shift_sdc", "tile_views", "out"],
        "margin": ["survey", "signoff_timing"],
        "expect": ["survey", "margin", "allowance"],
        "decide": ["timer", "session", "db", "spef", "func_sdc", "shift_sdc", "tile_views", "margin",
                   "estimate_allowance", "out"],
        "verify": ["timer", "session", "db", "spef", "start_db", "start_spef", "decisions", "func_sdc", "shift_sdc",
                   "tile_views", "margin", "out"],
        "recover": ["timer", "session", "db", "spef", "func_sdc", "shift_sdc", "tile_views", "margin", "recover_pattern",
                    "recover_from", "recover_to", "recover_floor", "out"],
    }[args.command]
    if args.speed_ports:
        needs = needs + ["speed_floor", "speed_masters"]
    missing = [name for name in needs if getattr(args, name) is None]
    if missing:
        say("FAILED: missing " + ", ".join("--" + name.replace("_", "-") for name in missing))
        return 1
    if args.margin:
        try:
            args.margins = {name: float(value) for name, value in (item.split("=") for item in args.margin)}
        except ValueError:
            say(f"FAILED: unparsed margins {args.margin}")
            return 1
        if sorted(args.margins) != sorted(f"{mode}_{corner}" for mode, corner in SESSIONS):
            say(f"FAILED: margins must name every session once: {args.margin}")
            return 1
    paths = []
    if args.timer:
        args.timer = args.timer.split()
    if args.tile_views:
        views = Path(args.tile_views)
        args.tile_lib = {
            "func_FF": str(views / "xbar_tile_fast.lib"), "func_SS": str(views / "xbar_tile_slow.lib"),
            "shift_FF": str(views / "xbar_tile_shift_fast.lib"), "shift_SS": str(views / "xbar_tile_shift_slow.lib"),
        }
        paths += list(args.tile_lib.values())
    for name in ["session", "db", "spef", "start_db", "start_spef", "func_sdc", "shift_sdc"]:
        if name in needs:
            paths.append(getattr(args, name))
    for path in paths:
        if not Path(path).is_file():
            say(f"FAILED: missing input {path}")
            return 1
    try:
        return {"survey": survey, "margin": margin, "expect": expect, "decide": decide,
                "verify": verify, "recover": recover}[args.command](args) or 0
    except Failed as error:
        say(f"FAILED: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
