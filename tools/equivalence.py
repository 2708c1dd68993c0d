#!/usr/bin/env python3
"""Proves a layout netlist equal to the RTL with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def read_file_list(path):
    """Source files of a list, counted from the project root or else from the list."""
    files = []
    for line in Path(path).read_text().splitlines():
        line = re.sub(r"//.*$|#.*$", "", line).strip()
        for word in line.split():
            if word.startswith(("+", "-")):
                continue
            candidate = Path(word)
            if not candidate.exists():
                candidate = Path(path).parent / word
            files.append(str(candidate.resolve()))
    return files


def drop_ports(netlist, ports, top):
    """Turns the named outputs of the top module into plain wires."""
    text = netlist.read_text()
    head = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    names = [n.strip() for n in head.group(1).split(",")]
    kept = ",\n    ".join(n for n in names if n not in ports)
    text = text[:head.start(1)] + kept + text[head.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda m: f"wire{m.group(1) or ''} {port};", text, count=1)
        if count != 1:
            raise SystemExit(f"equivalence: no output {port} in {netlist}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--file-list", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)
    libs = [os.path.realpath(lib) for lib in args.lib]

    reference = ["gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
                 "--findings", str(inputs / "ref.findings")]
    for lib in libs:
        reference += ["--lib", lib]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    subprocess.run(reference + read_file_list(args.file_list), check=True)

    (inputs / "candidate.v").write_text(drop_ports(Path(args.netlist), args.remove_port, args.top))
    shutil.copytree(args.stages, inputs / "stages")

    constants = ", ".join(f"{c.split('=')[0]}: {c.split('=')[1]}" for c in args.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/candidate.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        # Several clocks: glitches and crossings are left to other checks
        "control_rule: off",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        job.append("constants: {" + constants + "}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # Only exit 0 is a proof: 1 is a difference, 2 and above no answer
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equivalence: eqcheck exit {result.returncode}, log in {work / 'eqcheck.log'}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
