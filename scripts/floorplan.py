#!/usr/bin/env python3
"""Floorplan of the camera partition and of the top: outline, macros and pins."""

import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

BANK_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
BANKS = [("u_bank_e0", "R0"), ("u_bank_e1", "MX"), ("u_bank_o0", "R0"), ("u_bank_o1", "MX")]
LINE_BUFFER_MASTER = "RM_IHPSG13_2P_256x16_c2_bm_bist"
PARTITION_MASTER = "ovf_cam"
PARTITIONS = ["u_cam_n", "u_cam_e", "u_cam_s", "u_cam_w"]
HEIGHT_HANDSHAKE = ["hgt_valid", "hgt_first", "hgt_ready"]

MARGIN = 17.5
UTILIZATION = 0.53
# Tree, hold, slew and antenna repair add cells after synthesis: release 1.1
# routed 530,003 um2 of standard cells in the partition against 470,389
# synthesized (scan flops counted), and 413,046 against 371,246 at the top.
LAYOUT_GROWTH = 0.13
TOP_LAYOUT_GROWTH = 0.12
# The band under the partitions also carries the core-clock trunk and the
# feed and sample buses of all four partitions, so its logic is planned at
# less than the partition's utilization.
BAND_UTILIZATION = 0.45
HALO = 40.0
# Each bank channel carries the address, data and collar nets of the two
# banks facing it east on Metal3, the one horizontal layer under the banks'
# blockage: about 195 nets, which an 86 um channel could not hold (run 04).
BANK_CHANNEL = 150.0
PARTITION_CHANNEL = 30.0
# Rows between the partitions and the north edge of the top's core hold the
# buffers of the camera ports, which sit straight above the partitions' link
# pins. Without them the buffers went to the channels, and 430 nets crowded
# the die margin on their way there and back (global route, first top run).
LINK_STRIP_ROWS = 4
CLOCK_PIN_CLEARANCE = 8.0
CLOCK_PIN_HEIGHT = 40.0

VERTICAL_PIN_LAYER = "Metal2"
HORIZONTAL_PIN_LAYER = "Metal3"
PIN_WIDTH = 0.20
PIN_LENGTH = 1.00
PIN_PITCH = 4 * SITE_WIDTH
# The core clock's trunk is drawn at twice minimum width up to the pins, so
# its pins are that wide too.
CLOCK_PIN_WIDTH = 2 * PIN_WIDTH
SIDE_PIN_PITCH = 3 * 0.42


def snap(value, step, mode="nearest"):
    rounding = {"nearest": round, "up": math.ceil, "down": math.floor}[mode]
    return round(rounding(round(value / step, 6)) * step, 3)


# Margins land on the site and row grid, as the floorplan snaps the core there
MARGIN_X = snap(MARGIN, SITE_WIDTH, "up")
MARGIN_Y = snap(MARGIN, ROW_HEIGHT, "up")


def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1\s*$", body, re.S | re.M):
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = map(float, rect.groups())
                    pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return macros


def read_netlist(path, top):
    """Ports and leaf instances of a flat structural netlist."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if module is None:
        raise SystemExit(f"floorplan: no module {top} in {path}")
    body = module.group(1)
    ports = []
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        bits = [None]
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = range(min(high, low), max(high, low) + 1)
        for name in (n.strip() for n in names.split(",")):
            for bit in bits:
                ports.append(name if bit is None else f"{name}[{bit}]")
    instances = []
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if master not in ("input", "output", "inout", "wire", "assign", "module"):
            instances.append((master, name.lstrip("\\")))
    return ports, instances


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def spread(names, centre, pitch, step):
    """Positions side by side around a centre, in the given order."""
    start = centre - (len(names) - 1) * pitch / 2
    return {name: snap(start + index * pitch, step) for index, name in enumerate(names)}


def pin_width(name):
    return CLOCK_PIN_WIDTH if name == "core_clk" else PIN_WIDTH


def edge_pin(name, x, y):
    return (f"place_pin -pin_name {{{name}}} -layer {VERTICAL_PIN_LAYER} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{pin_width(name)} {PIN_LENGTH}}} -force_to_die_boundary")


def side_pin(name, x, y):
    return (f"place_pin -pin_name {{{name}}} -layer {HORIZONTAL_PIN_LAYER} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{PIN_LENGTH} {pin_width(name)}}} -force_to_die_boundary")


def macro_placement(instance, x, y, orientation):
    return (f"place_macro -macro_name {{{instance}}} -location {{{x:.3f} {y:.3f}}} "
            f"-orientation {orientation}")


def blockage(x0, y0, x1, y1):
    """A hard placement blockage, for a gap too narrow to hold useful logic."""
    corners = " ".join(f"[ord::microns_to_dbu {v:.3f}]" for v in (x0, y0, x1, y1))
    return f"odb::dbBlockage_create [ord::get_db_block] {corners}"


def find_macro(instances, master, name):
    found = [inst for m, inst in instances if m == master and re.search(rf"(^|[./]){name}([./]|$)", inst)]
    if len(found) != 1:
        raise SystemExit(f"floorplan: expected one {master} named {name}, found {found}")
    return found[0]


def scan_twin(master, lef):
    twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
    return twin if twin in lef else master


def cell_area(instances, lef, scanned=False):
    area = {"standard": 0.0, "macro": 0.0}
    for master, _ in instances:
        cell = lef.get(scan_twin(master, lef) if scanned else master)
        if cell is None:
            raise SystemExit(f"floorplan: no LEF for {master}")
        area["macro" if cell["class"] == "BLOCK" else "standard"] += cell["width"] * cell["height"]
    return area


def write_outputs(out, die, core, macros, pins, figures):
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")
    (out / "macros.tcl").write_text("\n".join(macros) + "\n")
    (out / "pins.tcl").write_text("\n".join(pins) + "\n")
    (out / "floorplan.json").write_text(json.dumps(figures, indent=2) + "\n")


def top_outline(block_width):
    """Channel, core width and core height of the 2:1 top for partitions this wide."""
    channel = snap(PARTITION_CHANNEL, SITE_WIDTH, "down")
    core_width = snap(4 * block_width + 3 * channel, SITE_WIDTH, "up")
    # The rows start in R0 at the bottom, and the top row's upper rail must be
    # VSS, since the grid's TopMetal1 from the north lanes reaches VDD only
    # below the lanes: the row count is even.
    rows = ((core_width + 2 * MARGIN_X) / 2 - 2 * MARGIN_Y) / ROW_HEIGHT
    even_rows = 2 * round(rows / 2)
    core_height = round(even_rows * ROW_HEIGHT, 3)
    return channel, core_width, core_height


def band_needed(args):
    """Band height under the partitions that the top's logic and line buffers need, per um of core width."""
    lef = read_lef(args.top_lef)
    _, instances = read_netlist(args.top_netlist, "ovf_top")
    logic = [(master, name) for master, name in instances if master != PARTITION_MASTER]
    area = cell_area(logic, lef, scanned=True)
    line_buffer = lef[LINE_BUFFER_MASTER]
    buffers = sum(1 for master, _ in logic if master == LINE_BUFFER_MASTER)
    kept_out = buffers * (line_buffer["width"] + HALO) * (line_buffer["height"] + HALO)
    needed = area["standard"] * (1 + TOP_LAYOUT_GROWTH) / BAND_UTILIZATION + kept_out
    return needed, line_buffer["height"] + HALO, area["standard"]


def partition(args):
    lef = read_lef(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)
    # Every flop of the partition becomes a scan flop after the floorplan, 15 um2
    # larger, which is a seventh of the logic, so each is counted at its twin's size.
    area = cell_area(instances, lef, scanned=True)
    if not args.top_netlist or not args.top_lef:
        raise SystemExit("floorplan: the partition's outline needs --top-netlist and --top-lef")
    band_area, band_floor, top_logic = band_needed(args)
    bank = lef[BANK_MASTER]

    # Outline
    # The die's area follows from the partition's width alone, so the core
    # starts as narrow as the bank column allows and widens until the band
    # that the 2:1 die leaves under it holds the top's logic and line buffers.
    needed = area["standard"] * (1 + LAYOUT_GROWTH) + area["macro"]
    core_width = snap(bank["width"] + HALO, SITE_WIDTH, "up")
    while True:
        core_height = snap(needed / UTILIZATION / core_width, ROW_HEIGHT, "up")
        top_core = top_outline(core_width + 2 * MARGIN_X)
        band = top_core[2] - LINK_STRIP_ROWS * ROW_HEIGHT - (core_height + 2 * MARGIN_Y)
        if band >= max(band_floor, band_area / top_core[1]):
            break
        core_width = round(core_width + SITE_WIDTH, 3)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    die = (core[2] + MARGIN_X, core[3] + MARGIN_Y)

    # Bank column on the west edge: e0 over channel A over e1, then o0 over
    # channel B over o1, each pair facing its channel.
    channel = snap(BANK_CHANNEL, ROW_HEIGHT, "up")
    back_gap = 2 * ROW_HEIGHT
    gaps = [channel, back_gap, channel, 0.0]
    column_height = 4 * bank["height"] + sum(gaps)
    top_edge = core[3] - snap(HALO, ROW_HEIGHT, "up")
    if top_edge - column_height < core[1] + HALO:
        raise SystemExit("floorplan: the bank column does not fit the core")
    macros = []
    y = top_edge
    for (name, orientation), gap in zip(BANKS, gaps):
        y = core[1] + snap(y - bank["height"] - core[1], ROW_HEIGHT, "down")
        macros.append(macro_placement(find_macro(instances, BANK_MASTER, name), core[0], y, orientation))
        if gap == back_gap:
            macros.append(blockage(core[0], y - back_gap, core[0] + bank["width"], y))
        y -= gap

    # Pins: camera link north, the rest south with core_clk in the middle
    north = sorted((p for p in ports if p.startswith("cam_")), key=bus_key)
    south = sorted((p for p in ports if not p.startswith("cam_") and p != "core_clk"), key=bus_key)
    south.insert(len(south) // 2, "core_clk")
    # The link pins sit over the east strip, since nothing crosses a bank
    east_strip = (core[0] + bank["width"] + core[2]) / 2
    pins = [edge_pin(p, x, die[1]) for p, x in spread(north, east_strip, PIN_PITCH, SITE_WIDTH).items()]
    pins += [edge_pin(p, x, 0.0) for p, x in spread(south, die[0] / 2, PIN_PITCH, SITE_WIDTH).items()]

    figures = {
        "standard_cell_area_um2": round(area["standard"], 1),
        "macro_area_um2": round(area["macro"], 1),
        "core_um": [core_width, core_height],
        "die_um": [round(die[0], 3), round(die[1], 3)],
        "channel_um": channel,
        "planned_utilization": round(needed / (core_width * core_height), 4),
        "top_logic_area_um2": round(top_logic, 1),
        "top_band_um": round(band, 2),
        "top_band_needed_um": round(max(band_floor, band_area / top_core[1]), 2),
    }
    write_outputs(Path(args.out), die, core, macros, pins, figures)


def top(args):
    lef = read_lef(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)
    block = lef[PARTITION_MASTER]
    line_buffer = lef[LINE_BUFFER_MASTER]

    # Outline: four partitions in a row along the north edge, 2:1
    channel, core_width, core_height = top_outline(block["width"])
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    die = (core[2] + MARGIN_X, core[3] + MARGIN_Y)
    band = core[3] - LINK_STRIP_ROWS * ROW_HEIGHT - block["height"] - core[1]
    if band < line_buffer["height"] + HALO:
        raise SystemExit(
            f"floorplan: a 2:1 die of {die[0]:.1f} x {die[1]:.1f} um leaves a band of {band:.1f} um under "
            f"partitions {block['height']:.1f} um tall, and the line buffers need "
            f"{line_buffer['height'] + HALO:.1f} um")

    macros = []
    origins = {}
    strip = LINK_STRIP_ROWS * ROW_HEIGHT
    for index, name in enumerate(PARTITIONS):
        x = snap(core[0] + index * (block["width"] + channel), SITE_WIDTH)
        y = snap(core[3] - strip - block["height"], GRID)
        origins[name] = (x, y)
        macros.append(macro_placement(find_macro(instances, PARTITION_MASTER, name), x, y, "R0"))

    # Line buffers side by side at the west end of the band, pins north
    buffers = sorted(inst for m, inst in instances if m == LINE_BUFFER_MASTER)
    if len(buffers) != 2:
        raise SystemExit(f"floorplan: expected two line buffers, found {buffers}")
    x = core[0]
    for instance in buffers:
        macros.append(macro_placement(instance, snap(x, SITE_WIDTH), core[1], "MX"))
        x += line_buffer["width"] + HALO

    # Each camera link straight above its partition's link pins
    names = set(ports)
    pins = []
    placed = set()
    for name, (x0, _) in origins.items():
        side = name[-1]
        for pin, (px, _) in sorted(block["pins"].items()):
            port = "cam_" + side + pin[len("cam"):]
            if pin.startswith("cam_") and port in names:
                pins.append(edge_pin(port, snap(x0 + px, SITE_WIDTH), die[1]))
                placed.add(port)

    # Height west, fused output east, core clock at the southwest corner
    # hgt_ready is one gate from hgt_valid and hgt_first, so the three sit
    # side by side at the north end of the group.
    band_centre = core[1] + band / 2
    handshake = [p for p in HEIGHT_HANDSHAKE if p in names]
    west = sorted((p for p in names if p.startswith("hgt_") and p not in handshake), key=bus_key) + handshake
    east = sorted((p for p in names if p.startswith("fus_")), key=bus_key)
    pins += [side_pin(p, 0.0, y) for p, y in spread(west, band_centre, SIDE_PIN_PITCH, 0.42).items()]
    pins += [side_pin(p, die[0], y) for p, y in spread(east, band_centre, SIDE_PIN_PITCH, 0.42).items()]
    # The core clock enters just north of the line buffers, beside the row
    # of the trunk's root buffer. Lower down the port's wire had to climb
    # the die margin to it, and the router drew that stretch at default
    # width.
    clock_y = snap(core[1] + line_buffer["height"] + CLOCK_PIN_CLEARANCE, 0.42)
    pins.append(side_pin("core_clk", 0.0, clock_y))
    pins.append(side_pin("core_rst_n", 0.0, clock_y + SIDE_PIN_PITCH))
    placed |= set(west) | set(east) | {"core_clk", "core_rst_n"}

    # APB, TAP and scan south
    south = sorted((p for p in names if p not in placed), key=bus_key)
    stray = [p for p in south if p.startswith("cam_")]
    if stray:
        raise SystemExit("floorplan: camera ports without a partition pin: " + " ".join(stray))
    pins += [edge_pin(p, x, 0.0) for p, x in spread(south, die[0] / 2, PIN_PITCH, SITE_WIDTH).items()]

    figures = {
        "die_um": [round(die[0], 3), round(die[1], 3)],
        "core_um": [core_width, core_height],
        "band_um": round(band, 2),
        "partition_um": [block["width"], block["height"]],
        "channel_um": channel,
        "partition_origins_um": origins,
    }
    write_outputs(Path(args.out), die, core, macros, pins, figures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top-netlist", help="the top's own logic, for the partition's outline")
    parser.add_argument("--top-lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    {"partition": partition, "top": top}[args.level](args)


if __name__ == "__main__":
    main()
