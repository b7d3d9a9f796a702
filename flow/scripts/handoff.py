#!/usr/bin/env python3
import hashlib
import json
import os
import re
import shlex
import shutil
import sys
from pathlib import Path

USAGE = """usage: handoff.py activity NAME POWER_DIR DESIGN_JSON OUT
       handoff.py timing SLICE_RUN SLICE_DEF TOP_RUN TOP_DEF FLAT_DIR OUT_DIR COMMANDS
       handoff.py ir SLICE_RUN SLICE_DEF TOP_RUN TOP_DEF OUT COMMANDS
       handoff.py manifest HANDOFF COMMANDS"""

LEVELS = ("hbf_slice", "hbf_top")
MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))


def stop(text):
    print(f"FAIL handoff: {text}")
    sys.exit(1)


def command_line():
    words = ["python3", "flow/scripts/handoff.py"] + sys.argv[1:]
    return " ".join(shlex.quote(word) for word in words).replace(f"{Path.cwd()}/", "")


def note(commands, root, path):
    with open(commands, "a") as out:
        out.write(f"{Path(path).relative_to(root)}\t{command_line()}\n")


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(Path.cwd())) if path.is_relative_to(Path.cwd()) else str(path)


def report(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        stop(f"no sign-off report {path}")
    return json.loads(path.read_text())


def figure(data, name, run):
    figures = data.get("figures", {})
    if name not in figures:
        stop(f"no figure {name} in {run}/report.json")
    return figures[name]


def judged_layout(data, run, level, def_path, handoff):
    # The run must have read the final DEF that the hand-off was extracted from and the GDS beside
    # it, equal to the handed-off GDS. An ECO's run also read its start's DEF (its frozen check) from
    # another folder, so only the files of the final DEF's own folder count, and a DEF without the
    # GDS beside it is not the run's layout.
    files = {"6_final.def": Path(def_path), "6_final.gds": Path(handoff) / level / f"{level}.gds"}
    folder = Path(def_path).parent.as_posix()
    inputs = data.get("inputs", {})
    for suffix, path in files.items():
        keys = [key for key in inputs if f"/asap7/{level}/" in key and key.endswith(suffix)
                and folder.endswith("/" + Path(key).parent.as_posix())]
        if not keys:
            stop(f"{run}/report.json names no {suffix} of {level} in {folder}")
        if inputs[keys[0]] != hashlib.sha256(path.read_bytes()).hexdigest():
            stop(f"{run} judged another {suffix} than {path}")


# ACTIVITY
def activity(name, power, design, out):
    power = Path(power)
    window = (power / f"{name}.window").read_text().split()
    commit = (power / f"{name}.commit").read_text().strip()
    if len(window) != 2 or not commit:
        stop(f"no window or commit for the {name} run in {power}")
    first, last = (int(value) for value in window)
    period_ns = json.loads(Path(design).read_text())["clocks"][0]["period_ns"]
    with open(power / f"{name}.saif", errors="replace") as saif:
        head = saif.read(1 << 16)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    timescale = re.search(r"\(TIMESCALE\s+1\s+ps\)", head)
    scope = re.search(r"((?:\(INSTANCE\s+\S+\s*)+)\(NET", head)
    if not duration or not timescale or not scope:
        stop(f"no DURATION in ps or INSTANCE in {power}/{name}.saif")
    instances = "/".join(re.findall(r"\(INSTANCE\s+(\S+)", scope.group(1)))
    recorded_ns = int(duration.group(1)) / 1000
    lines = [
        f"run        +test={name} of the testbench on the routed netlists of both levels",
        f"window     cycles {first} to {last} ({last - first:,} cycles of {period_ns} ns)",
        f"recorded   {recorded_ns:,.1f} ns ({recorded_ns / period_ns:,.0f} cycles) at {instances}",
        f"file       {name}.saif.gz",
        f"commit     {commit}",
    ]
    Path(out).write_text("\n".join(lines) + "\n")


# TIMING
def timing(slice_run, slice_def, top_run, top_def, flat, out, commands):
    out = Path(out)
    root = out.parent
    rows = []
    for level, run, def_path in zip(LEVELS, (slice_run, top_run), (slice_def, top_def)):
        data = report(run)
        judged_layout(data, run, level, def_path, root)
        for mode in MODES:
            for corner, kit in CORNERS:
                setup = figure(data, f"setup_slack_{mode}_{kit}_ns", run) * 1000
                hold = figure(data, f"hold_slack_{mode}_{kit}_ns", run) * 1000
                rows.append(f"{level:<10} {mode:<6} {kit:<4} {setup:>9.1f} {hold:>9.1f}")
                for check in ("setup", "hold"):
                    source = Path(run) / "timing" / mode / kit / f"{check}.rpt"
                    if not source.is_file():
                        stop(f"no worst paths {source}")
                    target = out / f"{level}_{mode}_{kit}_{check}.rpt"
                    shutil.copyfile(source, target)
                    note(commands, root, target)

    flat_lines = []
    for mode in MODES:
        for corner, kit in CORNERS:
            log = Path(flat) / f"{mode}_{corner}.log"
            paths = Path(flat) / f"{mode}_{corner}.paths"
            if not log.is_file() or not paths.is_file():
                stop(f"no flat timing of {mode} at the {corner} corner in {flat}")
            result = [line for line in log.read_text().splitlines() if line.startswith(("ok ", "FAIL "))]
            if not result:
                stop(f"no result in {log}")
            flat_lines.extend(result)
            target = out / f"flat_{mode}_{kit}.paths"
            shutil.copyfile(paths, target)
            note(commands, root, target)

    text = ["Worst slack in ps from sign-off, timed on each level alone with the slices as their Liberty",
            f"views ({shown(slice_run)}, {shown(top_run)}).", "",
            f"{'level':<10} {'mode':<6} {'corner':<4} {'setup':>9} {'hold':>9}"]
    text += rows
    text += ["", f"Flat block, both levels from their netlists ({shown(flat)}):", ""]
    text += flat_lines
    target = out / "summary.txt"
    target.write_text("\n".join(text) + "\n")
    note(commands, root, target)


# IR
def ir(slice_run, slice_def, top_run, top_def, out, commands):
    root = Path(out).parent.parent
    text = ["Static drop of each rail at the virus run's power, from sign-off.", ""]
    for level, run, def_path in zip(LEVELS, (slice_run, top_run), (slice_def, top_def)):
        data = report(run)
        judged_layout(data, run, level, def_path, root)
        check = data.get("checks", {}).get("ir")
        if not check or not check.get("items"):
            stop(f"no ir check in {run}/report.json")
        text.append(f"{level} ({shown(run)}): ir {check['status']}")
        text += [f"  {item['status']:<5} {item['name']}: {item['text']}" for item in check["items"]]
    Path(out).write_text("\n".join(text) + "\n")
    note(commands, root, out)


# MANIFEST
def manifest(handoff, commands):
    handoff = Path(handoff)
    made = {}
    for line in Path(commands).read_text().splitlines():
        path, _, command = line.partition("\t")
        made[path] = command
    target = handoff / "manifest.tsv"
    rows = []
    missing = []
    for path in sorted(p for p in handoff.rglob("*") if p.is_file() and p != target):
        name = str(path.relative_to(handoff))
        if name not in made:
            missing.append(name)
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        rows.append(f"{name}\t{path.stat().st_size}\t{digest}\t{made[name]}")
    if missing:
        stop(f"{len(missing)} files in {handoff} were made by no recorded command, such as {missing[0]}")
    target.write_text("file\tbytes\tsha256\tcommand\n" + "\n".join(rows) + "\n")
    print(f"wrote {target}: {len(rows)} files")


def main():
    if len(sys.argv) < 2:
        sys.exit(USAGE)
    action, args = sys.argv[1], sys.argv[2:]
    actions = {"activity": (activity, 4), "timing": (timing, 7), "ir": (ir, 6), "manifest": (manifest, 2)}
    if action not in actions or len(args) != actions[action][1]:
        sys.exit(USAGE)
    actions[action][0](*args)


if __name__ == "__main__":
    main()
