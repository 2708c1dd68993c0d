#!/usr/bin/env python3
"""Fails unless a sign-off report has the verdict asked for and no failed item."""

import argparse
import json
import sys
from pathlib import Path

PASSING = {"PASS", "OPEN", "PARTIAL"}


def failed_items(report):
    for name, check in sorted(report.get("checks", {}).items()):
        items = [item for item in check.get("items", []) if item.get("status") in ("fail", "error")]
        for item in items:
            yield f"{name}/{item.get('name')}: {item.get('text', '')}"
        if check.get("status") in ("fail", "error") and not items:
            yield f"{name}: {check.get('status')}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--verdict", action="append", choices=sorted(PASSING),
                        help="verdicts that may pass; default any but FAIL and ERROR")
    args = parser.parse_args()

    path = Path(args.report)
    if not path.is_file():
        print(f"verdict: {path} was not written")
        return 1
    report = json.loads(path.read_text())
    verdict = report.get("verdict")
    allowed = set(args.verdict or PASSING)
    failures = list(failed_items(report))

    for failure in failures:
        print(f"verdict: {report.get('name')}: {failure}")
    if verdict not in allowed or failures:
        print(f"verdict: {report.get('name')} is SIGNOFF {verdict} with {len(failures)} failed items, "
              f"where {' or '.join(sorted(allowed))} with none was asked for")
        return 1
    print(f"verdict: {report.get('name')} is SIGNOFF {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
