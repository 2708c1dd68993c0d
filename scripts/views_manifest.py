#!/usr/bin/env python3
"""Manifest of the hand-off views, and the check that their sources are the signed-off files."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed(args):
    report_path = Path(args.report)
    if not report_path.is_file():
        print(f"views: no sign-off report {report_path} (make signoff)")
        return 1
    inputs = json.loads(report_path.read_text()).get("inputs", {})
    failed = 0
    for pair in args.file:
        name, _, path = pair.partition("=")
        if not Path(path).is_file():
            print(f"views: no {path}")
            failed += 1
        elif name not in inputs:
            print(f"views: sign-off run {report_path.parent} read no {name}")
            failed += 1
        elif sha256(path) != inputs[name]:
            print(f"views: {path} is not the {name} that sign-off run {report_path.parent} read")
            failed += 1
    if not failed:
        print(f"views: {len(args.file)} files as sign-off run {report_path.parent} read them")
    return 1 if failed else 0


def manifest(args):
    root = Path(args.root)
    lines = []
    for level in args.level:
        folder = root / level
        files = sorted(path for path in folder.rglob("*") if path.is_file()) if folder.is_dir() else []
        if not files:
            print(f"views: no views in {folder}")
            return 1
        for path in files:
            lines.append(f"{sha256(path)}  {path.stat().st_size:>12}  {path.relative_to(root)}")
    out = Path(args.out)
    out.write_text("# sha256, size in bytes, path\n" + "\n".join(lines) + "\n")
    print(f"views: {len(lines)} files in {out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("signed", help="fail unless each file is the one the sign-off run read")
    check.add_argument("--report", required=True, help="report.json of the sign-off run")
    check.add_argument("--file", action="append", required=True, metavar="NAME=PATH",
                       help="a file as the sign-off configuration names it, and the file to compare")
    check.set_defaults(run=signed)

    write = commands.add_parser("write", help="write the manifest of the levels' folders")
    write.add_argument("--root", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("level", nargs="+")
    write.set_defaults(run=manifest)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
