#!/usr/bin/env python3
"""The design description of the patched copy: release 2.0's, with every RTL
and testbench file taken from the copy."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="release 2.0's design.json")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    source = Path(args.source)

    def moved(path):
        copy = source / path
        if not copy.is_file():
            raise SystemExit(f"eco_design: {copy} is missing from the patched copy")
        return str(copy)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
