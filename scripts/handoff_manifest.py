"""Hand-off files of both levels and their manifest"""

import argparse
import atexit
import csv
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
SDC_TARGETS = {"xbar_tile": "xbar_tile-sdc", "xbar_top": "top-sdc"}
BENCH_TIME = re.compile(r"^\[([0-9.]+) ns edge (\d+)\]")

# Layout steps behind the final files
BASE2_TILE_LAYOUT = {
    "odb": "final database after fill, with the revision ties kept from before the floorplan "
           "(flow/xbar_tile/revision_ties.tcl) and the spare groups placed after global placement (flow/spares.tcl), "
           "then flow stage 6_final",
    "v": "routed netlist with the spare groups, the revision ties and the scan chains stitched (flow stage 6_final)",
    "gds": "GDS merged from the final DEF and the cells' layouts (flow stage gds)",
}

BASE2_TOP_LAYOUT = {
    "odb": "base 2.0's final database with the spare groups placed after global placement (flow/spares.tcl), then "
           "the hold trim: hold cells removed or resized, changed nets routed again and fill (flow/trim/eco.tcl), "
           "then flow stage 6_final",
    "v": "routed netlist with the spare groups, the hold trim and the scan chains (flow/trim/eco.tcl, then flow stage "
         "6_final)",
    "gds": "GDS merged from the trimmed final DEF, the cells' layouts and base 2.0's tile GDS (flow stage gds)",
}

# Make targets and layout steps of each level. The make rule names the tree
# of levels and the sign-off run of each level. Release 2.1 builds in a source
# tree of its own (tree) and links its layouts into the tree of levels with
# another target (links), and it hands off the spare lists of both levels.
RELEASES = {
    "2.1": {
        "tree": "base2-tree",
        "links": "base2-layouts",
        "spares": {"folder": "build/base2/spares", "target": "base2-spare-check"},
        "levels": {
            "xbar_tile": {"final": "base2-layout", "gds": "base2-layout", "views": "base2-layout",
                          "signoff": "base2-tile-signoff", "ir": "base2-ir-images",
                          "abstract": "flow/xbar_tile/views.tcl", "timing": "flow/xbar_tile/views.tcl",
                          "layout": BASE2_TILE_LAYOUT},
            "xbar_top": {"final": "base2-layout", "gds": "base2-layout", "views": "base2-layout",
                         "signoff": "base2-top-signoff", "ir": "base2-ir-images",
                         "abstract": "flow/xbar_top/views.tcl", "timing": "flow/xbar_top/views.tcl",
                         "layout": BASE2_TOP_LAYOUT},
        },
    },
}
SPARE_COLUMNS = ("name", "master", "x_um", "y_um", "orientation")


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


def image_generator(name, level, ir_target):
    if name == f"{level}_ir.png":
        return f"make {ir_target}", "scripts/ir_map.py on the pin voltages of sign-off's ir check"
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


def levels_of(args):
    release = RELEASES[args.release]
    if any("=" not in item for item in args.run):
        fail(f"--run takes LEVEL=RUN, not {' '.join(args.run)}")
    runs = dict(item.split("=", 1) for item in args.run)
    if set(runs) != set(release["levels"]):
        fail(f"release {args.release} needs a sign-off run for each of {', '.join(release['levels'])}, "
             f"and --run gave {', '.join(args.run) or 'none'}")
    tree, links = release["tree"], release.get("links", release["tree"])
    built = f" in the source tree of make {tree}" if links != tree else ""
    linked = f"{built}, linked into {args.build} by make {links}" if links else ""
    levels = {}
    for level, targets in release["levels"].items():
        levels[level] = {
            "targets": targets,
            "makers": {key: f"make {targets[key]}{linked}" for key in ("final", "gds", "views")},
            "final": f"{args.build}/{level}/final/{level}",
            "views": f"{args.build}/{level}/views/{level}",
            "folder": f"{args.signoff_root}/{runs[level]}",
            "config": f"signoff/{runs[level]}.toml",
        }
    return levels


def judged(report, report_path, recorded_path, path, maker, target, what):
    recorded = report["inputs"].get(recorded_path)
    if recorded is None:
        fail(f"{report_path} lists no input {recorded_path}; run make {target}")
    if recorded != sha256(need(path, maker)):
        fail(f"{report_path} judged another {what} than {path} (it read {recorded_path}); "
             f"run make {target} on the current files")


def signoff_state(level, info, tile):
    folder, target = info["folder"], info["targets"]["signoff"]
    if not os.path.isdir(folder):
        fail(f"the sign-off folder {folder} is missing; run make {target}")
    report_path = f"{folder}/report.json"
    if not os.path.isfile(report_path) or os.path.getsize(report_path) == 0:
        fail(f"{folder} holds no report.json, so its sign-off has not finished; run make {target}")
    report = json.load(open(report_path))
    config = read_config(need(info["config"], f"the sign-off configuration of {level}"))

    # Require the run of this release's configuration
    name = config.get("name", level)
    if report.get("name") != name:
        fail(f"{report_path} is the sign-off of {report.get('name')}, not {name} of {info['config']}; run make {target}")

    # Require that sign-off judged the very layout that is handed off
    files = config.get("files", {})
    for kind, maker in (("def", info["makers"]["final"]), ("gds", info["makers"]["gds"])):
        if kind not in files:
            fail(f"{info['config']} names no {kind} under [files]")
        judged(report, report_path, files[kind], f"{info['final']}.{kind}", maker, target, kind.upper())

    # The top must hold the very tile that is handed off. Release 1.2's top
    # read an abstract cut back to the outline, so only the views and GDS are
    # compared.
    if level == "xbar_top":
        macro = next((item for item in config.get("macro", []) if item.get("name") == "xbar_tile"), None)
        if macro is None:
            fail(f"{info['config']} has no [[macro]] named xbar_tile")
        pairs = [(macro.get("lib", {}).get(corner), f"{tile['views']}_{corner}.lib", f"{corner} Liberty")
                 for corner in CORNERS]
        pairs.append((macro.get("gds"), f"{tile['final']}.gds", "tile GDS"))
        for recorded_path, path, what in pairs:
            if recorded_path is None:
                fail(f"the [[macro]] xbar_tile of {info['config']} gives no {what}")
            maker = tile["makers"]["gds" if path.endswith(".gds") else "views"]
            judged(report, report_path, recorded_path, path, maker, target, what)

    # Sources that changed after the sign-off read them
    changed = []
    for path, recorded in sorted(report["inputs"].items()):
        if path.startswith("build/"):
            continue
        if not os.path.isfile(path) or sha256(path) != recorded:
            changed.append(path)
    failed = [check_name for check_name, check in report["checks"].items() if check["status"] == "fail"]
    return report, changed, failed


def ir_map_state(level, info):
    # Refuse a map older than its sign-off's pin voltages. Both releases draw
    # into doc/images, so such a map came from another run.
    picture = f"doc/images/{level}_ir.png"
    maker = f"make {info['targets']['ir']}"
    need(picture, maker)
    for net in ("VDD", "VSS"):
        solved = need(f"{info['folder']}/ir/{net}.voltage.csv", f"make {info['targets']['signoff']}")
        if os.path.getmtime(picture) < os.path.getmtime(solved):
            fail(f"{picture} is older than {solved}, so it was not drawn from this sign-off; run {maker}")


def spare_list_state(level, info, spares):
    # Refuse a list older than the final DEF, because an earlier layout gave
    # it, and a list that lacks a column named in the manifest
    path = f"{spares['folder']}/{level}_spares.csv"
    maker = f"make {spares['target']}"
    definition = need(f"{info['final']}.def", info["makers"]["final"])
    need(path, maker)
    if os.path.getmtime(path) < os.path.getmtime(definition):
        fail(f"{path} is older than {definition}, so it was not written from this layout; run {maker}")
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    missing = [column for column in SPARE_COLUMNS if column not in rows[0]]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}; run {maker}")
    if len(rows) < 2:
        fail(f"{path} lists no spare cell; run {maker}")
    return path, len(rows) - 1


def activity_window(level, info, report):
    folder = f"{info['folder']}/activity"
    maker = f"make {info['targets']['signoff']}"
    power = read_config(info["config"]).get("power", {})
    total = report["checks"]["power"]["items"]
    run = next((item["text"] for item in total if item["name"] == "total"), None)
    if run is None:
        fail(f"{info['folder']}/report.json has no total item in its power check")
    command = open(need(f"{folder}/run.log.cmd", maker)).read()
    plusargs = " ".join(word for word in command.split() if word.startswith("+") and not word.startswith("+so_counts"))

    # Length of the run, from the clock count that the simulation prints
    period = cycles = last = None
    for line in open(need(f"{folder}/run.log", maker)):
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
        window += f". Note that [power] in {info['config']} now sets {configured}, which this activity predates"
    return f"{run}; simulation plusargs {plusargs}", window


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, choices=sorted(RELEASES))
    parser.add_argument("--build", default="build", help="tree of levels, each with its final and views folders")
    parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN, the level's sign-off run")
    parser.add_argument("--signoff-root", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--check", action="store_true",
                        help="check every source but the standalone constraints, and write nothing")
    parser.add_argument("--caller", default="scripts/handoff_manifest.py run alone, without the make rules")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    root = git("rev-parse", "--show-toplevel")
    os.chdir(root)
    levels = levels_of(args)
    check_build = "" if args.build == "build" else f" CHECK_BUILD={args.build}"
    print(f"handoff: release {args.release}, levels in {args.build}, sign-off runs in "
          + ", ".join(info["folder"] for info in levels.values()))

    # A failed run leaves no hand-off folder, old or half written
    staging = args.out + ".new"
    if not args.check:
        for folder in (args.out, staging):
            shutil.rmtree(folder, ignore_errors=True)
        atexit.register(shutil.rmtree, staging, True)

    # Commit of the tree
    head = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain") != ""
    commit = head + ("-dirty" if dirty else "")
    print(f"handoff: commit {commit}")

    # Check each level's sign-off against the layout, tile, IR maps and spare lists handed off
    spares = RELEASES[args.release].get("spares")
    state, spare_lists = {}, {}
    for level, info in levels.items():
        state[level] = signoff_state(level, info, levels["xbar_tile"])
        ir_map_state(level, info)
        if spares:
            spare_lists[level] = spare_list_state(level, info, spares)
        print(f"handoff: {level} sign-off {state[level][0]['verdict']} in {info['folder']} on the final DEF and GDS"
              + (", with the tile's views and GDS" if level == "xbar_top" else "")
              + "; IR map drawn after it"
              + (f"; {spare_lists[level][1]} spare cells listed after the final DEF" if spares else ""))

    # Every source file, its hand-off name, its generator and step
    entries = []
    for level, info in levels.items():
        final, views, signoff = info["final"], info["views"], info["folder"]
        targets, makers, layout = info["targets"], info["makers"], info["targets"]["layout"]
        make_signoff = f"make {targets['signoff']}"

        entries.append((level, f"{level}.odb", f"{final}.odb", makers["final"], layout["odb"]))
        entries.append((level, f"{level}.gds", f"{final}.gds", makers["gds"], layout["gds"]))
        entries.append((level, f"{level}.lef", f"{views}.lef", makers["views"],
                        f"abstract, {targets['abstract']} (write_abstract_lef)"))
        for mode in MODES:
            infix = "" if mode == "func" else f"{mode}_"
            for corner in CORNERS:
                entries.append((level, f"{level}_{infix}{corner}.lib", f"{views}_{infix}{corner}.lib", makers["views"],
                                f"timing model of mode {mode} at the {corner} corner, "
                                f"{targets['timing']} (write_timing_model)"))
        entries.append((level, f"{level}.v", f"{final}.v", makers["final"], layout["v"]))
        for corner, name in CORNERS.items():
            entries.append((level, f"{level}_{corner}.spef", f"{signoff}/parasitics/{name}.spef", make_signoff,
                            f"sign-off check parasitics, corner {name}: extract_parasitics with the kit's rcx_patterns.rules"))
        if not args.check:
            for mode in MODES:
                entries.append((level, f"{level}_{mode}.sdc", f"{views}_{mode}.sdc",
                                f"make {SDC_TARGETS[level]}{check_build}", f"standalone constraints of mode {mode}"))
        for picture in (f"{level}_ir.png", f"{level}_ir_grid_before.png"):
            maker, step = image_generator(picture, level, targets["ir"])
            entries.append((level, picture, f"doc/images/{picture}", maker,
                            f"static IR drop at 1.25 times power-virus power; {step}"))
        entries.append((level, f"{level}_activity.tcl", f"{signoff}/activity/activity.tcl", make_signoff,
                        "sign-off check power: toggle rate and duty of every pin in the workload run's gate-level simulation"))
        if spares:
            entries.append((level, f"{level}_spares.csv", spare_lists[level][0], f"make {spares['target']}",
                            "spare cells of the level, scripts/spare_check.py on the final DEF"))

    # Check every source before anything is written
    for level, name, source, maker, step in entries:
        need(source, maker)
    if args.check:
        print(f"handoff: {len(entries)} sources present, every DEF and GDS judged by sign-off; "
              "the standalone constraints come next")
        return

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
    for level, info in levels.items():
        report_name = f"{level}/{level}_activity_toggles.tsv"
        check = subprocess.run([sys.executable, "scripts/activity_toggle.py", f"{staging}/{level}/{level}_activity.tcl",
                                "--level", level, "--run-log", f"{info['folder']}/activity/run.log",
                                "--report", f"{staging}/{report_name}"], capture_output=True, text=True)
        print(check.stdout, end="")
        if check.returncode not in (0, 1):
            fail(f"the toggle check of {level} could not run: {check.stderr.strip()}")
        verdict = check.stdout.strip().splitlines()[-1].replace("activity_toggle: ", "")
        path = f"{staging}/{report_name}"
        rows.append([report_name, os.path.getsize(path), sha256(path), commit, args.caller,
                     f"scripts/activity_toggle.py on {level}_activity.tcl", f"{level}/{level}_activity.tcl"])
        run, window = activity_window(level, info, state[level][0])
        notes.append(f"{level} activity: {run}. Window: {window}. Toggle check of the link flit bits "
                     f"(at least once a cycle): {verdict}; every bit in {report_name}")
    notes.append("Activity format: Tcl for the timer, the exact file from which sign-off's power check computes "
                 "every instance's power, which its ir check then draws. It sets "
                 "::so::activity(PIN) to the toggles per second and the share of time high, and, sourced after the "
                 "netlist and SPEF are read, applies them with set_power_pin_activity and "
                 f"set_power_input_port_activity. make activity-toggles HANDOFF_RELEASE={args.release} repeats the "
                 "toggle check on sign-off's file, and make activity-toggle-rejects shows it refusing a slow bit "
                 "and a cut file")

    notes.append("Liberty views: LEVEL_CORNER.lib models mode func, with scan_en and test_mode held at 0, and "
                 "LEVEL_shift_CORNER.lib models mode shift, with test_mode held at 1 and scan_en and scan_in timed "
                 "against clk_core. Sign-off takes one Liberty per corner for a macro, so the top's sign-off timed "
                 "both of its modes on the tile's func views; make shift-views-timing"
                 f"{check_build} times its shift mode on the shift views")

    # Spare cells
    if spares:
        counts = ", ".join(f"{count} in {level}/{level}_spares.csv" for level, (_, count) in spare_lists.items())
        notes.append(f"Spare lists: {counts}. Each row gives a spare cell's instance name, its master, its group, "
                     "x_um and y_um of its lower-left corner and its orientation as placed in the final DEF, its "
                     "centre and its placement status. The check writes a list only when every register of the "
                     f"level lies within its radius of a whole spare group (make {spares['target']})")

    # Parasitics: the kit's rules hold one process model
    for level, info in levels.items():
        digests = {row[2] for row in rows if row[0].startswith(f"{level}/") and row[0].endswith(".spef")}
        kind = "one extraction, byte for byte the same at all three corners" if len(digests) == 1 else \
            f"{len(digests)} different extractions"
        flow = f"{info['final']}.spef"
        notes.append(f"{level} SPEF: sign-off's per-corner extraction ({kind}), hierarchy divider |, "
                     f"{spef_capacitance(f'{staging}/{level}/{level}_typical.spef'):.2f} pF of net capacitance. "
                     f"The flow's own {flow}, on which the Liberty views were timed, is not handed off "
                     f"({spef_capacitance(need(flow, info['makers']['final'])):.2f} pF)")

    # Manifest
    lines = [f"Sarmiento-XBAR release {args.release} hand-off files", "",
             f"commit\t{commit}",
             f"written\t{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by {args.caller}",
             f"levels\t{args.build}", ""]
    for level, (report, changed, failed) in state.items():
        folder = levels[level]["folder"]
        lines.append(f"sign-off {level}\t{report['verdict']}"
                     + (f" (failed: {', '.join(failed)})" if failed else "")
                     + f", {folder}/report.json ({report['name']}), on the final DEF and GDS listed here")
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
