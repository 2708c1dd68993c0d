#!/usr/bin/env python3
"""The ECO's [frozen] table and goals for sign-off.

goals: the bounds of the ECO, from the netlist change alone, before the
layout runs. exceptions: every start cell that the ECO removed, moved or
resized and every new clock cell or sink, found by comparing release 2.0's
final DEF with the ECO's, with the sweep's list. Both are written into one
TOML file that the ECO's sign-off configuration includes.
"""

import argparse
import json
import re
import sys
from pathlib import Path

HEADER = "# Written by scripts/eco_frozen.py; make eco-frozen writes it again.\n"


def read_components(path):
    """Cell name: (master, x, y, orientation), fill and decap cells aside."""
    cells = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    placed = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        statement = ""
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text = statement.replace("\n", " ")
            statement = ""
            match = pattern.match(text)
            if not match:
                raise SystemExit(f"eco_frozen: component not read in {path}")
            name = match.group(1).replace("\\", "")
            master = match.group(2)
            if re.match(r"sg13g2_(fill|decap)_", master):
                continue
            location = placed.search(text)
            cells[name] = (master,) + (location.groups() if location else (None, None, None))
    if not cells:
        raise SystemExit(f"eco_frozen: no components in {path}")
    return cells


def toml_list(names):
    return "[\n" + "".join(f'  "{name}",\n' for name in names) + "]"


def goals(args):
    change = json.loads(Path(args.change).read_text())
    cone_cells = len(change["cells"])
    registers = len(change["new_registers"])
    sources = len(change["sources"])
    added = 2 * (cone_cells + registers)
    rerouted = 3 * (cone_cells + registers + sources)
    return (
        "# The ECO's bounds, from the netlist change before the layout: twice\n"
        f"# the {cone_cells} cells of the copied cones and the {registers} new registers added, no\n"
        "# cell removed beyond the sweep's list, at most ECO_MOVED_BOUND cells\n"
        "# moved, and three times the nets of the copied cells and their\n"
        f"# {sources} sources rerouted, which leaves twice as many for the\n"
        "# neighbours and the trunk that the router moves.\n"
        f'[[goal]]\nfigure = "cells_added"\nmax = {added}\n\n'
        f'[[goal]]\nfigure = "cells_moved"\nmax = {args.moved_bound}\n\n'
        f'[[goal]]\nfigure = "nets_rerouted"\nmax = {rerouted}\n'
    )


def exceptions(args):
    start = read_components(args.start)
    final = read_components(args.final)
    swept = [line.split()[0] for line in Path(args.swept).read_text().splitlines() if line.strip()]
    swept = sorted(name.replace("\\", "") for name in swept)
    removed = sorted(name for name in start if name not in final)
    unexplained = sorted(set(removed) - set(swept))
    if unexplained:
        raise SystemExit(f"eco_frozen: {len(unexplained)} start cells removed outside the sweep: {unexplained[:5]}")
    missing = sorted(set(swept) - set(removed))
    if missing:
        raise SystemExit(f"eco_frozen: {len(missing)} swept cells are still in the final DEF: {missing[:5]}")
    # sign-off counts a diode that is removed, but not one that legalization moves
    moved = sorted(name for name in start if name in final and final[name][1:] != start[name][1:]
                   and not final[name][0].startswith("sg13g2_antenna"))
    resized = sorted(name for name in start if name in final and final[name][0] != start[name][0])

    clock = []
    report = Path(args.report).read_text().splitlines()
    for line in report:
        words = line.split()
        if words and words[0] == "joined":
            clock.append(words[1].replace("\\", ""))
        if words and words[0] == "added" and words[1].startswith("eco_leaf_buffer_"):
            clock.append(words[1])
    clock = sorted(set(clock))

    return (
        f"# Removed: the {len(swept)} cells of the sweep, which drove only the replaced\n"
        f"# cones or their diodes. Moved: the {len(moved)} start cells that the repairs sized\n"
        f"# and legalization moved ({len(resized)} start cells were resized in all, the others\n"
        "# in place). Clock: the new registers and the leaf buffers that took them.\n"
        "[frozen]\n"
        f'start = "{args.start_name}"\n'
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n'
        'reason = "release 2.1 is a functional ECO on the routed top of release 2.0: the sweep removes the '
        'replaced cones, the repairs size and legalize start cells on the new paths, and the new registers '
        'join the core clock tree"\n'
        f"except = {toml_list(sorted(set(swept + moved + clock)))}\n\n"
        f'[[goal]]\nfigure = "cells_removed"\nmax = {len(swept)}\n'
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="change.json of eco_cones.py")
    parser.add_argument("--moved-bound", type=int, required=True)
    parser.add_argument("--start", required=True, help="release 2.0's final DEF")
    parser.add_argument("--start-name", required=True, help="the start as the configuration names it")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--swept", required=True, help="the sweep's list")
    parser.add_argument("--report", required=True, help="the ECO stage's report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail if --out differs, and leave it")
    args = parser.parse_args()

    text = HEADER + "\n" + goals(args) + "\n" + exceptions(args)
    out = Path(args.out)
    if args.check:
        if not out.is_file() or out.read_text() != text:
            print(f"eco_frozen: {out} differs from the ECO's lists; make eco-frozen writes it again")
            return 1
        print(f"eco_frozen: {out} matches the ECO's lists")
        return 0
    out.write_text(text)
    print(f"eco_frozen: {out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
