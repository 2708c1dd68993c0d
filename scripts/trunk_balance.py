#!/usr/bin/env python3
"""Holds the routed core-clock trunk to the allowance that the top's tree was built with."""

import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "fast")


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        return [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise Unreadable(f"missing {path} ({error.strerror})")


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"unparsed figure '{text}' in {path}")


def read_estimate(path):
    allowance = None
    estimates = {}
    for fields in read_lines(path):
        if fields[0] == "allowance" and len(fields) == 3:
            allowance = (fields[1], number(fields[2], path))
        elif fields[0] == "estimate" and len(fields) == 8 and fields[2] == "top" and fields[6] == "imbalance":
            estimates[fields[1]] = number(fields[7], path)
        else:
            raise Unreadable(f"unparsed line '{' '.join(fields)}' in {path}")
    if allowance is None:
        raise Unreadable(f"no allowance in {path}")
    for corner in CORNERS:
        if corner not in estimates:
            raise Unreadable(f"no {corner} estimate in {path}")
    return allowance, estimates


def read_latency(folder, corner, keys):
    path = Path(folder) / f"{corner}.txt"
    found = {}
    for fields in read_lines(path):
        if len(fields) != 4 or fields[0] not in keys or fields[1] != corner:
            raise Unreadable(f"unparsed line '{' '.join(fields)}' in {path}")
        found[fields[0]] = number(fields[2], path)
    for key in keys:
        if key not in found:
            raise Unreadable(f"no {key} figure in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="the tree's record (trunk_balance.txt)")
    parser.add_argument("--routed", required=True, help="folder of the routed top's latencies")
    parser.add_argument("--partition", required=True, help="folder of the routed partition's latencies")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    args = parser.parse_args()

    try:
        (balance, allowance), estimates = read_estimate(args.estimate)
        if balance not in CORNERS:
            raise Unreadable(f"unknown balance corner {balance}")
        rows = {}
        for corner in CORNERS:
            top = read_latency(args.routed, corner, ("registers", "partition_pins"))
            partition = read_latency(args.partition, corner, ("registers",))
            partitions = top["partition_pins"] + partition["registers"]
            routed = top["registers"] - partitions
            rows[corner] = (top["registers"], partitions, estimates[corner], routed, estimates[corner] - routed)
    except Unreadable as error:
        print(f"TRUNK_BALANCE FAIL: could not run: {error}")
        return 1

    print("corner   top ns  partitions ns  estimate ns  routed ns  moved ns")
    for corner, (top, partitions, estimate, routed, moved) in rows.items():
        print(f"{corner:<6} {top:8.4f} {partitions:14.4f} {estimate:12.4f} {routed:10.4f} {moved:9.4f}")
    print("imbalance: the top's registers' mean arrival less the partitions' (positive when the top is late)")

    needed = rows[balance][4]
    routed = rows[balance][3]
    if abs(needed - allowance) > args.tolerance:
        print(f"TRUNK_BALANCE FAIL: TRUNK_SIGNOFF_ALLOWANCE = {allowance:.3f} ns is stale: on sign-off's extraction "
              f"of the routed trunk the imbalance at the {balance} corner moved by {needed:.3f} ns from the tree's "
              f"estimate, and reads {routed:+.3f} ns; set the allowance to {needed:.3f} ns and build the top's "
              f"tree again")
        return 1
    print(f"TRUNK_BALANCE PASS: allowance {allowance:.3f} ns against {needed:.3f} ns moved at the {balance} corner "
          f"(within {args.tolerance:.3f}); routed imbalance {rows['slow'][3]:+.3f} ns slow, "
          f"{rows['fast'][3]:+.3f} ns fast")
    return 0


if __name__ == "__main__":
    sys.exit(main())
