#!/usr/bin/env python3
"""Static drop of the partition and of the top, added, against the supply."""

import argparse
import csv
import sys
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Voltages are written to the microvolt
ROUNDING = 1e-6


class CheckError(Exception):
    pass


def fail(reason):
    print(f"IR_DROP_SUM FAIL: {reason}")
    sys.exit(1)


def worst_drop(path, supply, ground):
    """Worst drop in volts on one net and the pin that sees it."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    worst = None
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            raise CheckError(f"{path} does not start with the header {','.join(VOLTAGE_HEADER)}")
        for line, fields in enumerate(reader, start=2):
            try:
                if len(fields) != 6:
                    raise ValueError
                voltage = float(fields[5])
            except ValueError:
                raise CheckError(f"{path}:{line} is not read: {','.join(fields)}") from None
            # A rail above the supply, or a ground below 0, means the supply given is not the run's
            if (ground and voltage < -ROUNDING) or (not ground and voltage > supply + ROUNDING):
                raise CheckError(f"{path}:{line} is at {voltage:.6f} V, outside 0 to {supply:g} V; "
                                 f"the run was not made at that supply")
            drop = voltage if ground else supply - voltage
            if worst is None or drop > worst[0]:
                worst = (drop, f"{fields[0]}/{fields[1]} at ({fields[3]}, {fields[4]})", line, fields)
    if worst is None:
        raise CheckError(f"{path} has no rows")
    return worst


def write_table(path, args, levels, nets, drops, totals, limit):
    """Each level's worst pin and the sum, for the reports. A table that can't be written is left
    out with a line on stderr, so that the verdict stays the check's alone."""
    lines = [f"# ir_drop_sum supply={args.supply:g} scale={args.scale:g} limit_pct={args.limit:g} "
             f"partition={args.partition} top={args.top}",
             "\t".join(("net", "level", "drop_mV", "scaled_mV", "limit_mV", "instance", "terminal", "layer",
                        "x", "y", "row"))]
    for net, _ in nets:
        for level, folder in levels:
            drop, _, line, fields = drops[net, level]
            row = f"{folder / 'ir' / f'{net}.voltage.csv'}:{line}"
            lines.append("\t".join([net, level, repr(drop * 1e3), repr(drop * args.scale * 1e3),
                                    f"{limit * 1e3:.4f}", fields[0], fields[1], fields[2], fields[3], fields[4], row]))
        lines.append("\t".join([net, "sum", "-", repr(totals[net] * 1e3), f"{limit * 1e3:.4f}"] + ["-"] * 6))
    try:
        path.unlink(missing_ok=True)
        path.write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"ir_drop_sum: {path} not written: {error}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", type=Path, required=True, help="the partition's sign-off run folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off run folder")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the run's corner, in volts")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload's power")
    parser.add_argument("--limit", type=float, default=2.0, help="allowed drop, in percent of the supply")
    parser.add_argument("--power", default="VDD", help="power net")
    parser.add_argument("--ground", default="VSS", help="ground net")
    parser.add_argument("--table", type=Path, help="write each level's worst pin and the sum to this file")
    args = parser.parse_args()

    levels = (("partition", args.partition), ("top", args.top))
    nets = ((args.power, False), (args.ground, True))
    limit = args.limit / 100 * args.supply
    try:
        drops = {(net, level): worst_drop(folder / "ir" / f"{net}.voltage.csv", args.supply, ground)
                 for net, ground in nets for level, folder in levels}
    except CheckError as error:
        fail(str(error))
    except OSError as error:
        fail(f"stopped on {type(error).__name__}: {error}")

    print(f"Static drop at {args.scale:g} times the workload's power, partition ({args.partition}) "
          f"and top ({args.top})")
    print()
    print(f"{'net':<5} {'level':<10} {'drop mV':>8} {'scaled mV':>10}  worst pin")
    totals = {}
    for net, _ in nets:
        total = 0.0
        for level, _ in levels:
            drop, where, _, _ = drops[net, level]
            total += drop * args.scale
            print(f"{net:<5} {level:<10} {drop * 1e3:>8.3f} {drop * args.scale * 1e3:>10.3f}  {where}")
        totals[net] = total
        print(f"{net:<5} {'sum':<10} {'':>8} {total * 1e3:>10.3f}  limit {limit * 1e3:.3f} mV, "
              f"{total / limit:.3f} of it")
    print()
    if args.table:
        write_table(args.table, args, levels, nets, drops, totals, limit)

    summary = ", ".join(f"{net} {totals[net] * 1e3:.3f} mV" for net, _ in nets)
    over = [net for net, _ in nets if totals[net] > limit]
    if over:
        fail(f"{summary} at {args.scale:g} times the workload's power; {' and '.join(over)} over "
             f"{limit * 1e3:.1f} mV ({args.limit:g}% of {args.supply:g} V)")
    print(f"IR_DROP_SUM PASS: {summary} at {args.scale:g} times the workload's power, within "
          f"{limit * 1e3:.1f} mV ({args.limit:g}% of {args.supply:g} V)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
