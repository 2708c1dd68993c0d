#!/usr/bin/env python3
"""Slack through the partitions' pins, with each partition as its Liberty model and flat."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

VIEWS = ("liberty", "flat")
DONE = "Boundary timing of the {view} view in {mode} at {corner} written"
HEADER = ["instance", "group", "direction", "pins", "side", "slack", "offset", "startpoint", "endpoint"]

# Pin groups of the partition, in the order of the tables. A pin takes the
# first group whose pattern it matches.
GROUPS = [
    ("resets", ["*_rst_n"]),
    ("cam", ["cam_*"]),
    ("pix", ["pix_*"]),
    ("win", ["win_*"]),
    ("smp", ["smp_*"]),
    ("cfg", ["cfg_*"]),
    ("bist", ["bist_*"]),
    ("scan", ["scan_*", "test_mode"]),
]
CLOCK_PINS = ["core_clk", "cam_clk"]


class Unread(Exception):
    pass


def tcl_groups():
    return " ".join(f"{name} {{{' '.join(patterns)}}}" for name, patterns in GROUPS)


# Sessions

def session_dir(out, mode, corner, view):
    return Path(out) / mode / corner / view


def run_session(args, mode, sdc, corner, view):
    name, role, libs, partition_lib = corner
    folder = session_dir(args.out, mode, name, view)
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    lefs = args.lef + ([args.partition_lef] if view == "liberty" else [])
    libraries = libs.split() + ([partition_lib] if view == "liberty" else [])
    env = dict(os.environ,
               BOUNDARY_OUT=str(folder.resolve()), BOUNDARY_VIEW=view, BOUNDARY_TOP=args.top,
               BOUNDARY_PARTITION=args.partition, BOUNDARY_LEFS=" ".join(lefs), BOUNDARY_LIBS=" ".join(libraries),
               BOUNDARY_TOP_NETLIST=str(Path(args.top_netlist).resolve()),
               BOUNDARY_CAM_NETLIST=str(Path(args.cam_netlist).resolve()),
               BOUNDARY_TOP_SPEF=str((Path(args.top_parasitics) / f"{name}.spef").resolve()),
               BOUNDARY_CAM_SPEF=str((Path(args.cam_parasitics) / f"{name}.spef").resolve()),
               BOUNDARY_MODE=mode, BOUNDARY_CORNER=name, BOUNDARY_ROLE=role, BOUNDARY_ROOT=str(Path.cwd()),
               BOUNDARY_SDC=sdc, BOUNDARY_GROUPS=tcl_groups(), BOUNDARY_CLOCK_PINS=" ".join(CLOCK_PINS))
    command = [args.pnr_exe, "-no_init", "-threads", str(args.threads), "-exit", str(Path(args.script).resolve())]
    start = time.monotonic()
    with open(folder / "session.log", "w") as log:
        try:
            status = subprocess.run(command, env=env, cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    (folder / "status").write_text(f"{status}\n")
    print(f"boundary timing: {view} {mode} {name} ended with status {status} in {time.monotonic() - start:.0f} s")


# Reports

def read_session(args, mode, corner, view):
    folder = session_dir(args.out, mode, corner, view)
    status = (folder / "status").read_text().strip() if (folder / "status").is_file() else None
    log = (folder / "session.log").read_text(errors="replace") if (folder / "session.log").is_file() else ""
    if status != "0" or DONE.format(view=view, mode=mode, corner=corner) not in log:
        errors = [line for line in log.splitlines() if line.startswith("Error")]
        raise Unread(f"the {view} session did not finish ({errors[-1] if errors else f'status {status}'})")
    path = folder / "boundary.tsv"
    if not path.is_file():
        raise Unread(f"no {view}/boundary.tsv")
    lines = path.read_text().splitlines()
    if len(lines) < 3 or lines[0] != f"# view {view} mode {mode} corner {corner}" or lines[1].split("\t") != HEADER:
        raise Unread(f"{view}/boundary.tsv has no header for {view} {mode} {corner}")
    rows = {}
    for line in lines[2:]:
        words = line.split("\t")
        if len(words) != len(HEADER):
            raise Unread(f"{view}/boundary.tsv: unparsed line '{line}'")
        instance, group, direction, pins, side, slack, offset, start, end = words
        try:
            # The offset takes the port budgets' reference register out of the slack.
            value = None if slack == "none" else float(slack) + float(offset)
            count = int(pins)
        except ValueError:
            raise Unread(f"{view}/boundary.tsv: unparsed line '{line}'")
        if group not in dict(GROUPS) or direction not in ("input", "output") or side not in ("max", "min"):
            raise Unread(f"{view}/boundary.tsv: unparsed line '{line}'")
        rows[(instance, group, direction, side)] = (value, count, start, end)
    return rows


# Verdict

def ns(value):
    return "none" if value is None else f"{value:+.3f}"


def judge(args):
    reasons = []
    checks = [("setup", args.setup_corner, "max", args.setup_tolerance),
              ("hold", args.hold_corner, "min", args.hold_tolerance)]
    note = "Slack in ns with the port budgets' reference register and its reconvergence credit taken out (slack plus offset)"
    lines = [note, f"{'instance':9} {'group':7} {'dir':6} {'pins':>4}  {'check':5} {'liberty':>8} {'flat':>8} {'diff':>8}"]
    worst = {}
    compared = 0
    for mode, _ in args.mode:
        for word, corner, side, tolerance in checks:
            try:
                views = {view: read_session(args, mode, corner, view) for view in VIEWS}
            except (Unread, OSError) as error:
                reasons.append(f"{word} in {mode} at {corner}: {error}")
                continue
            keys = {key for key in views["liberty"] if key[3] == side}
            others = {key for key in views["flat"] if key[3] == side}
            for key in sorted(keys ^ others):
                reasons.append(f"{'/'.join(key[:3])} is in one view only at {corner}")
            groups = {key[1] for key in keys}
            missing = [name for name, _ in GROUPS if name not in groups]
            if missing:
                reasons.append(f"no pin in group {', '.join(missing)} at {corner}")
            for key in sorted(keys & others, key=lambda key: (key[0], [name for name, _ in GROUPS].index(key[1]), key[2])):
                instance, group, direction, _ = key
                (liberty, count, _, _), (flat, flat_count, start, end) = views["liberty"][key], views["flat"][key]
                if count != flat_count:
                    reasons.append(f"{instance} {group} {direction}: {count} pins in the liberty view, {flat_count} flat")
                if liberty is None and flat is None:
                    lines.append(f"{instance:9} {group:7} {direction:6} {count:4}  {word:5} {'none':>8} {'none':>8}")
                    continue
                if liberty is None or flat is None:
                    reasons.append(f"{instance} {group} {direction} {word}: a path in one view only "
                                   f"(liberty {ns(liberty)}, flat {ns(flat)} ns)")
                    continue
                compared += 1
                difference = liberty - flat
                lines.append(f"{instance:9} {group:7} {direction:6} {count:4}  {word:5} {liberty:8.3f} {flat:8.3f} "
                             f"{difference:+8.3f}")
                pessimistic = group in args.pessimistic_group
                judged = max(difference, 0.0) if pessimistic else abs(difference)
                entry = (judged, difference, instance, liberty, flat, start, end)
                if (word, group, direction) not in worst or entry > worst[(word, group, direction)]:
                    worst[(word, group, direction)] = entry
                if judged > tolerance:
                    reasons.append(f"{instance} {group} {direction} {word} in {mode} at {corner}: liberty "
                                   f"{liberty:.3f}, flat {flat:.3f} ns, {difference:+.3f} outside +-{tolerance} ns "
                                   f"(flat path {start} to {end})")
    summary = [note, f"{'check':5} {'group':7} {'dir':6} {'worst diff':>10}  {'instance':9} {'liberty':>8} {'flat':>8}"]
    for (word, group, direction), (_, difference, instance, liberty, flat, _, _) in sorted(
            worst.items(), key=lambda item: (item[0][0] != "setup", [name for name, _ in GROUPS].index(item[0][1]), item[0][2])):
        summary.append(f"{word:5} {group:7} {direction:6} {difference:+10.3f}  {instance:9} {liberty:8.3f} {flat:8.3f}")
    if not compared and not reasons:
        reasons.append("no path was compared")
    if reasons:
        verdict = f"BOUNDARY_TIMING FAIL: {'; '.join(reasons[:args.reasons])}"
        if len(reasons) > args.reasons:
            verdict += f"; and {len(reasons) - args.reasons} more"
    else:
        largest = {word: max((entry[0] for key, entry in worst.items() if key[0] == word), default=0.0)
                   for word, _, _, _ in checks}
        verdict = (f"BOUNDARY_TIMING PASS: {compared} groups compared, liberty against flat within "
                   f"{largest['setup']:.3f} ns for setup at {args.setup_corner} (tolerance {args.setup_tolerance}) and "
                   f"{largest['hold']:.3f} ns for hold at {args.hold_corner} (tolerance {args.hold_tolerance})")
        if args.pessimistic_group:
            verdict += f", {', '.join(args.pessimistic_group)} judged for optimism alone"
    Path(args.out).mkdir(parents=True, exist_ok=True)
    (Path(args.out) / "boundary_timing.txt").write_text("\n".join(lines + [""] + summary + ["", verdict]) + "\n")
    print("\n".join(summary + ["", verdict]))
    return 0 if verdict.startswith("BOUNDARY_TIMING PASS") else 1


def run(args):
    if args.setup_tolerance < 0 or args.hold_tolerance < 0:
        print("BOUNDARY_TIMING FAIL: a negative tolerance")
        return 1
    unknown = [group for group in args.pessimistic_group if group not in dict(GROUPS)]
    if unknown:
        print(f"BOUNDARY_TIMING FAIL: no pin group {', '.join(unknown)}")
        return 1
    corners = {corner[0]: corner for corner in args.corner}
    for name in (args.setup_corner, args.hold_corner):
        if name not in corners:
            print(f"BOUNDARY_TIMING FAIL: no --corner {name}")
            return 1
    if not args.judge_only:
        wanted = [corners[name] for name in dict.fromkeys((args.setup_corner, args.hold_corner))]
        missing = [path for path in [args.top_netlist, args.cam_netlist, args.partition_lef, args.script] + args.lef
                   if not Path(path).is_file()]
        missing += [sdc for _, sdc in args.mode if not Path(sdc).is_file()]
        for name, _, libs, partition_lib in wanted:
            missing += [path for path in libs.split() + [partition_lib] if not Path(path).is_file()]
            missing += [str(Path(folder) / f"{name}.spef") for folder in (args.top_parasitics, args.cam_parasitics)
                        if not (Path(folder) / f"{name}.spef").is_file()]
        if not args.pnr_exe or not Path(args.pnr_exe).is_file():
            missing.append(f"the layout tool '{args.pnr_exe}'")
        if missing:
            print(f"BOUNDARY_TIMING FAIL: missing {', '.join(missing)}")
            return 1
        for mode, sdc in args.mode:
            for corner in wanted:
                for view in VIEWS:
                    run_session(args, mode, sdc, corner, view)
    return judge(args)


# An instance pin on a net, for the check's own test

def first_load(args):
    text = Path(args.netlist).read_text()
    start = re.search(rf"^module {re.escape(args.module)}\b", text, re.M)
    if not start:
        print(f"load: no module {args.module} in {args.netlist}")
        return 1
    body = text[start.end():text.index("endmodule", start.end())]
    pattern = re.compile(rf"^\s*(\S+)\s+(\S+)\s*\((?:[^;]*?)\.(\w+)\(\s*{re.escape(args.net)}\s*\)", re.M | re.S)
    for match in pattern.finditer(body):
        if match.group(1) not in ("input", "output", "wire", "inout"):
            print(match.group(2), match.group(3))
            return 0
    print(f"load: nothing on {args.net} in {args.module}")
    return 1


def main():
    if sys.argv[1:2] == ["load"]:
        parser = argparse.ArgumentParser(description="the first instance pin on a net of a module")
        parser.add_argument("command")
        parser.add_argument("netlist")
        parser.add_argument("module")
        parser.add_argument("net")
        return first_load(parser.parse_args())
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pnr-exe", default="")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--script", default="checks/boundary_timing.tcl")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--cam-netlist", required=True)
    parser.add_argument("--top-parasitics", required=True, help="folder of CORNER.spef")
    parser.add_argument("--cam-parasitics", required=True, help="folder of CORNER.spef")
    parser.add_argument("--partition-lef", required=True, help="the partition's abstract LEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "ROLE", "LIBS", "PARTITION_LIB"))
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--setup-tolerance", type=float, required=True, help="ns")
    parser.add_argument("--hold-tolerance", type=float, required=True, help="ns")
    parser.add_argument("--pessimistic-group", action="append", default=[],
                        help="a group whose liberty slack may lie below the flat one by any amount")
    parser.add_argument("--reasons", type=int, default=8, help="reasons named in a failure")
    parser.add_argument("--judge-only", action="store_true", help="read the reports of an earlier run")
    return run(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
