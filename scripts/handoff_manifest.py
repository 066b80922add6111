"""Hand-off files of both levels and their manifest"""

import argparse
import atexit
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ["func", "shift"]
TARGETS = {
    "xbar_tile": {"final": "xbar_tile-final", "views": "xbar_tile-views", "sdc": "xbar_tile-sdc",
                  "signoff": "xbar_tile-signoff", "ir": "ir-map-xbar_tile"},
    "xbar_top": {"final": "top-final", "views": "top-views", "sdc": "top-sdc",
                 "signoff": "top-signoff", "ir": "ir-map-xbar_top"},
}
BENCH_TIME = re.compile(r"^\[([0-9.]+) ns edge (\d+)\]")


def fail(message):
    print(f"handoff: FAILED: {message}", file=sys.stderr)
    sys.exit(1)


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path, maker):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty; its generator: {maker}")
    return path


def read_config(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    merged = dict(config)
    include = config.get("include")
    for name in [include] if isinstance(include, str) else include or []:
        for key, value in read_config(name).items():
            merged.setdefault(key, value)
    return merged


def image_generator(name, level):
    if name == f"{level}_ir.png":
        return f"make {TARGETS[level]['ir']}", "scripts/ir_map.py on the pin voltages of sign-off's ir check"
    # Other pictures are found by the name that their generator writes
    found = subprocess.run(["grep", "-rl", "--include=*.sh", "--include=*.mk", "--include=*.py", "--include=Makefile",
                            name, "scripts", "flow", "Makefile"], capture_output=True, text=True).stdout.split()
    if not found:
        return "none found", f"no make include or script under scripts/ or flow/ names {name}"
    return found[0], "script that writes the picture"


def image_commit(path):
    if not git("ls-files", path):
        return "uncommitted"
    last = git("log", "-1", "--format=%H", "--", path)
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", path]).returncode != 0
    return last + ("-modified" if changed else "")


def spef_capacitance(path):
    total = 0.0
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET "):
                total += float(line.split()[2])
    return total


def same(report, recorded_path, path):
    if report["inputs"].get(recorded_path) != sha256(path):
        fail(f"the top's sign-off read {recorded_path}, which differs from the tile's {path}")


def signoff_state(level):
    folder = f"build/signoff/{level}"
    report_path = need(f"{folder}/report.json", f"make {TARGETS[level]['signoff']}")
    report = json.load(open(report_path))

    # The sign-off must have judged the very layout that is handed off
    for kind in ("def", "gds"):
        path = f"build/{level}/final/{level}.{kind}"
        recorded = report["inputs"].get(path)
        if recorded is None:
            fail(f"{report_path} lists no input {path}")
        if recorded != sha256(need(path, f"make {TARGETS[level]['final']}")):
            fail(f"{report_path} judged another {path}; run make {TARGETS[level]['signoff']} on the current layout")

    # The top must hold the very tile that is handed off. Its abstract is cut
    # back to the outline for the top, so only the views and GDS are compared.
    if level == "xbar_top":
        for corner in CORNERS:
            same(report, f"build/xbar_top/tile/routed/xbar_tile_{corner}.lib", f"build/xbar_tile/views/xbar_tile_{corner}.lib")
        same(report, "build/xbar_top/tile/routed/xbar_tile.gds", "build/xbar_tile/final/xbar_tile.gds")

    # Sources that changed after the sign-off read them
    changed = []
    for path, recorded in sorted(report["inputs"].items()):
        if path.startswith("build/"):
            continue
        if not os.path.isfile(path) or sha256(path) != recorded:
            changed.append(path)
    failed = [name for name, check in report["checks"].items() if check["status"] == "fail"]
    return report, changed, failed


def activity_window(level, report):
    folder = f"build/signoff/{level}/activity"
    config = read_config(f"signoff/{level}.toml")
    power = config.get("power", {})
    total = report["checks"]["power"]["items"]
    run = next((item["text"] for item in total if item["name"] == "total"), None)
    if run is None:
        fail(f"build/signoff/{level}/report.json has no total item in its power check")
    command = open(need(f"{folder}/run.log.cmd", f"make {TARGETS[level]['signoff']}")).read()
    plusargs = " ".join(word for word in command.split() if word.startswith("+") and not word.startswith("+so_counts"))

    # Length of the run, from the clock count that the simulation prints
    period = cycles = last = None
    for line in open(need(f"{folder}/run.log", f"make {TARGETS[level]['signoff']}")):
        found = re.match(r"^SIGNOFF clock clk_core (\S+) (\d+)$", line.strip())
        if found:
            period, cycles = float(found.group(1)), int(found.group(2))
        stamp = BENCH_TIME.match(line)
        if stamp:
            last = float(stamp.group(1))
    if cycles is None or last is None:
        fail(f"{folder}/run.log gives no clk_core count or no time stamp")

    # The run's own plusargs bound the counting, whatever the configuration says now
    bounds = dict(re.findall(r"\+so_(from|to)_ns=(\S+)", command))
    if bounds:
        window = f"from {bounds.get('from', 0)} ns to {bounds.get('to', 'the end of the run')} ns, as the run was told"
    else:
        window = (f"the whole run, 0 ns to its end after {cycles} cycles of clk_core at {period:g} ns "
                  f"(last bench line at {last:g} ns), with no from_ns or to_ns given to the run")
    configured = {key: power[key] for key in ("from_ns", "to_ns") if key in power}
    if configured and not bounds:
        window += f". Note that [power] in signoff/{level}.toml now sets {configured}, which this activity predates"
    return f"{run}; simulation plusargs {plusargs}", window


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--caller", default="scripts/handoff_manifest.py run alone, without the make rules")
    args = parser.parse_args()
    root = git("rev-parse", "--show-toplevel")
    os.chdir(root)

    # A failed run leaves no hand-off folder, old or half written
    staging = args.out + ".new"
    for folder in (args.out, staging):
        shutil.rmtree(folder, ignore_errors=True)
    atexit.register(shutil.rmtree, staging, True)

    # Commit of the tree
    head = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain") != ""
    commit = head + ("-dirty" if dirty else "")
    print(f"handoff: commit {commit}")

    # Every source file, its hand-off name, its generator and step
    entries = []
    state = {}
    for level, target in TARGETS.items():
        final = f"build/{level}/final/{level}"
        views = f"build/{level}/views/{level}"
        signoff = f"build/signoff/{level}"
        make_final, make_views, make_signoff = (f"make {target[key]}" for key in ("final", "views", "signoff"))
        state[level] = signoff_state(level)
        print(f"handoff: {level} sign-off {state[level][0]['verdict']} on the current final DEF and GDS"
              + (", with the tile's current views and GDS" if level == "xbar_top" else ""))

        entries.append((level, f"{level}.odb", f"{final}.odb", make_final, "final database after fill (flow stage 6_final)"))
        entries.append((level, f"{level}.gds", f"{final}.gds", make_final,
                        "GDS merged from the final DEF and the cells' layouts (flow stage gds)"))
        entries.append((level, f"{level}.lef", f"{views}.lef", make_views,
                        f"abstract, flow/{level}/views.tcl (write_abstract_lef)"))
        for mode in MODES:
            infix = "" if mode == "func" else f"{mode}_"
            for corner in CORNERS:
                entries.append((level, f"{level}_{infix}{corner}.lib", f"{views}_{infix}{corner}.lib", make_views,
                                f"timing model of mode {mode} at the {corner} corner, "
                                f"flow/{level}/views.tcl (write_timing_model)"))
        entries.append((level, f"{level}.v", f"{final}.v", make_final,
                        "routed netlist with the scan chains stitched (flow stage 6_final)"))
        for corner, name in CORNERS.items():
            entries.append((level, f"{level}_{corner}.spef", f"{signoff}/parasitics/{name}.spef", make_signoff,
                            f"sign-off check parasitics, corner {name}: extract_parasitics with the kit's rcx_patterns.rules"))
        for mode in MODES:
            entries.append((level, f"{level}_{mode}.sdc", f"{views}_{mode}.sdc", f"make {target['sdc']}",
                            f"standalone constraints of mode {mode}"))
        for picture in (f"{level}_ir.png", f"{level}_ir_grid_before.png"):
            maker, step = image_generator(picture, level)
            entries.append((level, picture, f"doc/images/{picture}", maker,
                            f"static IR drop at 1.25 times power-virus power; {step}"))
        entries.append((level, f"{level}_activity.tcl", f"{signoff}/activity/activity.tcl", make_signoff,
                        "sign-off check power: toggle rate and duty of every pin in the workload run's gate-level simulation"))

    # Check every source before anything is written
    for level, name, source, maker, step in entries:
        need(source, maker)

    # Copy into a fresh folder, hashing on the way
    rows = []
    for level, name, source, maker, step in entries:
        os.makedirs(f"{staging}/{level}", exist_ok=True)
        digest = hashlib.sha256()
        with open(source, "rb") as reader, open(f"{staging}/{level}/{name}", "wb") as writer:
            for block in iter(lambda: reader.read(1 << 22), b""):
                digest.update(block)
                writer.write(block)
        built = image_commit(source) if source.startswith("doc/") else commit
        rows.append([f"{level}/{name}", os.path.getsize(f"{staging}/{level}/{name}"), digest.hexdigest(),
                     built, maker, step, source])
        print(f"handoff: {level}/{name} {rows[-1][1]} bytes")

    # Toggle rate of the link bits in each level's activity
    notes = []
    for level in TARGETS:
        report_name = f"{level}/{level}_activity_toggles.tsv"
        check = subprocess.run([sys.executable, "scripts/activity_toggle.py", f"{staging}/{level}/{level}_activity.tcl",
                                "--level", level, "--run-log", f"build/signoff/{level}/activity/run.log",
                                "--report", f"{staging}/{report_name}"], capture_output=True, text=True)
        print(check.stdout, end="")
        if check.returncode not in (0, 1):
            fail(f"the toggle check of {level} could not run: {check.stderr.strip()}")
        verdict = check.stdout.strip().splitlines()[-1].replace("activity_toggle: ", "")
        path = f"{staging}/{report_name}"
        rows.append([report_name, os.path.getsize(path), sha256(path), commit, "make handoff",
                     f"scripts/activity_toggle.py on {level}_activity.tcl", f"{level}/{level}_activity.tcl"])
        run, window = activity_window(level, state[level][0])
        notes.append(f"{level} activity: {run}. Window: {window}. Toggle check of the link flit bits "
                     f"(at least once a cycle): {verdict}; every bit in {report_name}")
    notes.append("Activity format: Tcl for the timer, the exact file from which sign-off's power check computes "
                 "every instance's power, which its ir check then draws. It sets "
                 "::so::activity(PIN) to the toggles per second and the share of time high, and, sourced after the "
                 "netlist and SPEF are read, applies them with set_power_pin_activity and "
                 "set_power_input_port_activity. make activity-toggles repeats the toggle check on sign-off's file, "
                 "and make activity-toggle-rejects shows it refusing a slow bit and a cut file")

    notes.append("Liberty views: LEVEL_CORNER.lib models mode func, with scan_en and test_mode held at 0, and "
                 "LEVEL_shift_CORNER.lib models mode shift, with test_mode held at 1 and scan_en and scan_in timed "
                 "against clk_core. Sign-off takes one Liberty per corner for a macro, so the top's sign-off timed "
                 "both of its modes on the tile's func views; make shift-views-timing times its shift mode on the "
                 "shift views")

    # Parasitics: the kit's rules hold one process model
    for level in TARGETS:
        digests = {row[2] for row in rows if row[0].startswith(f"{level}/") and row[0].endswith(".spef")}
        kind = "one extraction, byte for byte the same at all three corners" if len(digests) == 1 else \
            f"{len(digests)} different extractions"
        flow = f"build/{level}/final/{level}.spef"
        notes.append(f"{level} SPEF: sign-off's per-corner extraction ({kind}), hierarchy divider |, "
                     f"{spef_capacitance(f'{staging}/{level}/{level}_typical.spef'):.2f} pF of net capacitance. "
                     f"The flow's own {flow}, on which the Liberty views were timed, is not handed off "
                     f"({spef_capacitance(need(flow, 'make ' + TARGETS[level]['final'])):.2f} pF)")

    # Manifest
    lines = ["Sarmiento-XBAR hand-off files", "",
             f"commit\t{commit}",
             f"written\t{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by {args.caller}", ""]
    for level, (report, changed, failed) in state.items():
        lines.append(f"sign-off {level}\t{report['verdict']}"
                     + (f" (failed: {', '.join(failed)})" if failed else "")
                     + f", build/signoff/{level}/report.json, on the final DEF and GDS listed here")
        lines.append(f"sources changed since that sign-off\t{', '.join(changed) if changed else 'none'}")
    lines += ["", "\t".join(["file", "bytes", "sha256", "commit", "generator", "step", "source"])]
    lines += ["\t".join(str(field) for field in row) for row in rows]
    lines += ["", "Notes"] + notes
    with open(f"{staging}/MANIFEST.txt", "w") as file:
        file.write("\n".join(lines) + "\n")

    os.rename(staging, args.out)
    total = sum(row[1] for row in rows)
    print(f"handoff: {len(rows)} files, {total / 1e6:.1f} MB in {args.out}, manifest {args.out}/MANIFEST.txt")


if __name__ == "__main__":
    main()
