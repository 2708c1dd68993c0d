#!/usr/bin/env python3
"""Static drop, current density and supply taps of one level, from its sign-off run and the power checks' tables."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
DENSITY_COLUMNS = ["net", "layer", "kind", "unit", "limit", "items", "near", "density", "ratio",
                   "x0", "y0", "x1", "y1", "shape", "row"]
DROP_COLUMNS = ["net", "level", "drop_mV", "scaled_mV", "limit_mV", "instance", "terminal", "layer", "x", "y", "row"]
SOURCE_COLUMNS = ["net", "source", "layer", "x0", "y0", "x1", "y1", "nodes", "rows", "current_mA"]
IR_LOG_LINE = re.compile(r"^(Total power|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)\s+[WV]$")
POWER_TOTAL = re.compile(r" on the run (\S+), mode (\S+), corner (\S+)$")


class ReportError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where} is not read: '{text}' is not a number") from None


def missing(path, log):
    """The reason for a missing table, with the end of the log of the check that should have written it."""
    reason = f"{path} is missing"
    if log.is_file():
        lines = [line for line in log.read_text().splitlines() if line.strip()]
        reason += f"; {log} ends: {lines[-1] if lines else '(empty)'}"
    return reason


def read_table(path, columns, name, log):
    """The settings of a check's table (its first line) and its rows, as dictionaries."""
    if not path.is_file():
        raise ReportError(missing(path, log))
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith(f"# {name} "):
        raise ReportError(f"{path}:1 is not read: the table does not start with '# {name}'")
    settings = {}
    for word in lines[0].split()[2:]:
        key, equals, value = word.partition("=")
        if not equals:
            raise ReportError(f"{path}:1 is not read: '{word}'")
        settings[key] = value
    if lines[1].split("\t") != columns:
        raise ReportError(f"{path}:2 is not read: the columns are not {' '.join(columns)}")
    rows = []
    for line_number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ReportError(f"{path}:{line_number} is not read: {len(fields)} fields, not {len(columns)}")
        row = dict(zip(columns, fields))
        row["where"] = f"{path}:{line_number}"
        rows.append(row)
    if not rows:
        raise ReportError(f"{path} has no rows")
    return settings, rows


def expect_settings(path, settings, expected):
    """The table must have been written for the figures that this report states."""
    for key, value in expected.items():
        if key not in settings:
            raise ReportError(f"{path}:1 is not read: no {key}=")
        written = settings[key]
        same = written == value if isinstance(value, str) else number(written, f"{path}:1") == value
        if not same:
            raise ReportError(f"{path} was written for {key}={written}, not {value}")


def read_ir_log(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    figures = {}
    for line_number, line in enumerate(path.read_text().splitlines(), start=1):
        match = IR_LOG_LINE.match(line.strip())
        if match:
            figures[match[1]] = number(match[2], f"{path}:{line_number}")
    for key in ("Total power", "Supply voltage", "Worstcase IR drop"):
        if key not in figures:
            raise ReportError(f"{path} has no line '{key}'")
    return figures


def read_run(folder):
    """Verdict, workload and power of a sign-off run, from its report.json."""
    path = folder / "report.json"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        totals = [item["text"] for item in power["items"] if item["name"] == "total"]
        watts = float(power["figures"]["power_mw"]["value"]) / 1e3
        verdict = report["verdict"]
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path} is not read: {type(error).__name__} {error}") from None
    match = POWER_TOTAL.search(totals[0]) if len(totals) == 1 else None
    if match is None:
        raise ReportError(f"{path} is not read: the power check's item 'total' does not name its run")
    return {"verdict": verdict, "workload": match[1], "mode": match[2], "corner": match[3], "watts": watts}


def read_taps(path):
    """Supply taps of [power] sources in a sign-off configuration, as (rail, layer, x, y)."""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"]
        taps = [(rail, tap[0], float(tap[1]), float(tap[2])) for rail in RAILS for tap in sources[rail]]
    except (tomllib.TOMLDecodeError, KeyError, IndexError, TypeError, ValueError) as error:
        raise ReportError(f"{path}: [power] sources are not read: {type(error).__name__} {error}") from None
    return taps


# Tables

def drop_table(rows, level, limit_mv):
    order = {level: 0, "sum": 2}
    lines = [f"{'rail':<5} {'level':<10} {'run mV':>7} {'scaled mV':>9} {'of limit':>8}  "
             f"{'layer':<9} {'x um':>9} {'y um':>9}  pin"]
    for rail in RAILS:
        own = sorted((row for row in rows if row["net"] == rail), key=lambda row: order.get(row["level"], 1))
        if [row["level"] for row in own].count("sum") != 1 or len(own) != 3:
            raise ReportError(f"the drop table has no partition, top and sum rows for {rail}")
        for row in own:
            scaled = number(row["scaled_mV"], row["where"])
            share = f"{scaled / limit_mv:8.3f}"
            if row["level"] == "sum":
                lines.append(f"{rail:<5} {'both':<10} {'':>7} {scaled:>9.3f} {share}")
                continue
            run = number(row["drop_mV"], row["where"])
            x, y = number(row["x"], row["where"]), number(row["y"], row["where"])
            lines.append(f"{rail:<5} {row['level']:<10} {run:>7.3f} {scaled:>9.3f} {share}  {row['layer']:<9} "
                         f"{x:>9.3f} {y:>9.3f}  {row['instance']}/{row['terminal']}")
    return lines


def density_table(rows, near):
    lines = [f"{'rail':<5} {'layer':<10} {'limit':>6} {'unit':<6} {'items':>7} {'worst':>7} {'ratio':>6} "
             f"{'>' + format(near, 'g'):>5}  {'x um':>9} {'y um':>9}  shape"]
    for rail in RAILS:
        own = [row for row in rows if row["net"] == rail]
        if not own:
            raise ReportError(f"the current-density table has no rows for {rail}")
        for row in own:
            limit = number(row["limit"], row["where"])
            items = int(number(row["items"], row["where"]))
            head = f"{rail:<5} {row['layer']:<10} {limit:>6.3f} {row['unit']:<6} {items:>7}"
            if items == 0:
                lines.append(f"{head} {'-':>7} {'-':>6} {'-':>5}  {'':>9} {'':>9}  no {row['kind']}s in the run")
                continue
            x = (number(row["x0"], row["where"]) + number(row["x1"], row["where"])) / 2
            y = (number(row["y0"], row["where"]) + number(row["y1"], row["where"])) / 2
            lines.append(f"{head} {number(row['density'], row['where']):>7.4f} "
                         f"{number(row['ratio'], row['where']):>6.3f} {int(number(row['near'], row['where'])):>5}  "
                         f"{x:>9.3f} {y:>9.3f}  {row['shape']}")
    return lines


def tap_table(rows, taps, config, amps):
    """Each tap of the configuration with the current of the solver's source that holds it."""
    lines = [f"{'rail':<5} {'tap':>3} {'x um':>9} {'y um':>9} {'box um':>9} {'nodes':>5} {'mA':>8} {'share':>6}"]
    used = set()
    for rail in RAILS:
        own = [tap for tap in taps if tap[0] == rail]
        currents = []
        for index, (_, layer, x, y) in enumerate(own, start=1):
            holding = [row for row in rows if row["net"] == rail and row["layer"] == layer
                       and number(row["x0"], row["where"]) <= x <= number(row["x1"], row["where"])
                       and number(row["y0"], row["where"]) <= y <= number(row["y1"], row["where"])]
            if len(holding) != 1:
                raise ReportError(f"the tap {rail} {layer} ({x:g}, {y:g}) of {config} lies in {len(holding)} "
                                  f"sources of the sign-off's ir run, not one")
            row = holding[0]
            used.add(row["where"])
            width = number(row["x1"], row["where"]) - number(row["x0"], row["where"])
            height = number(row["y1"], row["where"]) - number(row["y0"], row["where"])
            currents.append((index, x, y, f"{width:g} x {height:g}", row["nodes"],
                             number(row["current_mA"], row["where"])))
        total = sum(current for *_, current in currents)
        for index, x, y, size, nodes, current in currents:
            share = f"{current / total:6.1%}" if total else f"{'-':>6}"
            lines.append(f"{rail:<5} {index:>3} {x:>9.3f} {y:>9.3f} {size:>9} {nodes:>5} {current:>8.3f} {share}")
        lines.append(f"{rail:<5} {'all':>3} {'':>9} {'':>9} {'':>9} {'':>5} {total:>8.3f}   (power over supply "
                     f"{amps * 1e3:.3f} mA)")
    extra = [row for row in rows if row["where"] not in used]
    if extra:
        raise ReportError(f"the source at ({extra[0]['x0']}, {extra[0]['y0']}) of the sign-off's ir run "
                          f"({extra[0]['where']}) is no tap of {config}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="the level's design (ovf_cam, ovf_top)")
    parser.add_argument("--level", required=True, choices=("partition", "top"))
    parser.add_argument("--signoff", type=Path, required=True, help="the level's sign-off run folder")
    parser.add_argument("--density", type=Path, required=True, help="the current-density check's table")
    parser.add_argument("--drop", type=Path, required=True, help="the summed-drop check's table")
    parser.add_argument("--sources", type=Path, help="the current-density check's table of sources")
    parser.add_argument("--config", type=Path, help="the sign-off configuration that lists the taps")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="allowed drop, in percent of the supply")
    parser.add_argument("--share", type=float, required=True, help="share of the LEF's DC limits")
    parser.add_argument("--near", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        run = read_run(args.signoff)
        logs = {rail: read_ir_log(args.signoff / "ir" / f"{rail}.log") for rail in RAILS}
        drop_settings, drops = read_table(args.drop, DROP_COLUMNS, "ir_drop_sum",
                                               args.drop.with_suffix(".log"))
        expect_settings(args.drop, drop_settings, {"supply": args.supply, "scale": args.scale,
                                                   "limit_pct": args.limit, args.level: str(args.signoff)})
        density_settings, densities = read_table(args.density, DENSITY_COLUMNS, "current_density",
                                                       args.density.with_suffix(".log"))
        expect_settings(args.density, density_settings, {"signoff": str(args.signoff), "scale": args.scale,
                                                         "share": args.share, "near": args.near})
        limit_mv = args.limit / 100 * args.supply * 1e3
        watts = run["watts"] * args.scale
        other = "partition" if args.level == "top" else "top"

        lines = [f"{args.name}: static drop and current density at {args.scale:g} times the workload's power", "",
                 f"sign-off run  {args.signoff} (SIGNOFF {run['verdict']})",
                 f"workload      {run['workload']}, mode {run['mode']}, corner {run['corner']}",
                 f"power         {run['watts'] * 1e3:.2f} mW in the run (its ir log: {logs['VDD']['Total power']:.3g} W), "
                 f"{watts * 1e3:.2f} mW here",
                 f"supply        {args.supply:g} V for the checks, {logs['VDD']['Supply voltage']:.3g} V in the run's ir log; "
                 f"{args.limit:g}% is {limit_mv:.1f} mV",
                 f"summed with   {drop_settings[other]} ({other})", ""]
        lines += [f"Static drop, worst pin of each level (ir log of this run: VDD "
                  f"{logs['VDD']['Worstcase IR drop'] * 1e3:.3g} mV, VSS {logs['VSS']['Worstcase IR drop'] * 1e3:.3g} mV)"]
        lines += drop_table(drops, args.level, limit_mv) + [""]
        lines += [f"Current density as a ratio to {args.share:.0%} of the LEF's DC limits, worst item of each layer"]
        lines += density_table(densities, args.near)
        if args.sources:
            if args.config is None:
                raise ReportError("--sources needs --config")
            source_settings, sources = read_table(args.sources, SOURCE_COLUMNS, "current_density",
                                                     args.density.with_suffix(".log"))
            expect_settings(args.sources, source_settings, {"signoff": str(args.signoff), "scale": args.scale})
            taps = read_taps(args.config)
            lines += ["", f"Supply taps ([power] sources of {args.config}), current into the grid"]
            lines += tap_table(sources, taps, args.config, watts / args.supply)
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + "\n")
    except ReportError as error:
        print(f"ir-em-report: {error}")
        return 1
    except OSError as error:
        print(f"ir-em-report: stopped on {type(error).__name__}: {error}")
        return 1
    print(f"ir-em-report: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
