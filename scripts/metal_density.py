#!/usr/bin/env python3
"""Metal density of a layout as built, against the IHP SG13G2 density rules."""

import argparse
import json
import math
import os
import sys
from pathlib import Path

import klayout.db as db

RULES = Path("ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")

# GDS layer numbers; datatype 0 is drawn, 22 filler, 24 slit
LAYERS = [
    ("Metal1", 8, "M1_j", "M1_k", True),
    ("Metal2", 10, "Mn_j", "Mn_k", True),
    ("Metal3", 30, "Mn_j", "Mn_k", True),
    ("Metal4", 50, "Mn_j", "Mn_k", True),
    ("Metal5", 67, "Mn_j", "Mn_k", True),
    ("TopMetal1", 126, "TM1_c", "TM1_d", False),
    ("TopMetal2", 134, "TM2_c", "TM2_d", False),
]
DRAWN, FILLER, SLIT = 0, 22, 24
PR_BOUNDARY = (189, 0)


def fail(message):
    print(f"metal_density: {message}", file=sys.stderr)
    sys.exit(1)


def load_rules(pdk_root):
    path = Path(pdk_root) / RULES
    if not path.is_file():
        fail(f"no density rules at {path}")
    rules = json.loads(path.read_text()).get("drc_rules", {})
    names = {"MFil_h", "MFil_k", "MFil_h_w"}
    for _, _, low, high, _ in LAYERS:
        names.update((low, high))
    missing = sorted(names - rules.keys())
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return {name: float(rules[name]) for name in names}


def shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None
    return cell.begin_shapes_rec(index)


def windows(box, size, step):
    """Window boxes as the deck places them, with its extra top row and right column."""
    def starts(low, length):
        count = max(1 + math.floor((length - size) / step), 1)
        return [low + i * step for i in range(count)], length > size + (count - 1) * step

    xs, need_right = starts(box.left, box.width())
    ys, need_top = starts(box.bottom, box.height())
    top_y = box.bottom + max(box.height() - size, 0)
    right_x = box.left + max(box.width() - size, 0)

    corners = [(x, y) for x in xs for y in ys]
    if need_top:
        corners += [(xs[0] + i * step, top_y) for i in range(max(2, len(xs)))]
    if need_right:
        corners += [(right_x, ys[0] + i * step) for i in range(max(2, len(ys)))]
    if (need_top and box.width() > size) or (need_right and box.height() > size):
        corners += [(right_x, top_y), (right_x, top_y + step)]

    # the deck keeps only windows inside the chip
    result = []
    for x, y in dict.fromkeys(corners):
        window = db.Box(x, y, x + size, y + size)
        if box.contains(window.p1) and box.contains(window.p2):
            result.append(window)
    return result or [box]


class TileAreas(db.TileOutputReceiver):
    """Area of the metal in every cell of the grid that the window and tile edges cut."""

    def __init__(self, xs, ys):
        self.xs = xs
        self.ys = ys
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        for i, (left, right) in enumerate(zip(self.xs, self.xs[1:])):
            if left < tile.left or right > tile.right:
                continue
            for j, (bottom, top) in enumerate(zip(self.ys, self.ys[1:])):
                if bottom >= tile.bottom and top <= tile.top:
                    self.areas[i, j] = obj.area(db.Box(left, bottom, right, top))


def layer_areas(layout, cell, number, boundary, grid, step, threads):
    drawn = shapes(layout, cell, number, DRAWN)
    if drawn is None or drawn.at_end():
        return None
    box = boundary.bbox()
    tiles = [math.ceil(box.width() / step), math.ceil(box.height() / step)]
    steps = [
        sorted({*grid[0], *(box.left + i * step for i in range(tiles[0] + 1))}),
        sorted({*grid[1], *(box.bottom + j * step for j in range(tiles[1] + 1))}),
    ]
    receiver = TileAreas(*steps)

    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(step * layout.dbu, step * layout.dbu)
    processor.tile_origin(box.left * layout.dbu, box.bottom * layout.dbu)
    processor.tiles(*tiles)
    processor.input("drawn", drawn)
    for name, datatype in (("filler", FILLER), ("slit", SLIT)):
        extra = shapes(layout, cell, number, datatype)
        processor.input(name, extra if extra is not None else db.Region())
    processor.input("boundary", boundary)
    processor.output("areas", receiver)
    processor.queue("_output(areas, ((drawn + filler).merged - slit) & boundary & _tile)")
    processor.execute(f"density of {number}")

    expected = (len(steps[0]) - 1) * (len(steps[1]) - 1)
    if len(receiver.areas) != expected:
        fail(f"layer {number}: {len(receiver.areas)} of {expected} grid cells measured")
    return steps, receiver.areas


def window_area(steps, areas, window):
    xs, ys = steps
    total = 0.0
    for (i, j), area in areas.items():
        if xs[i] >= window.left and xs[i + 1] <= window.right and ys[j] >= window.bottom and ys[j + 1] <= window.top:
            total += area
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--cell", help="top cell, if the file has several")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    rules = load_rules(args.pdk_root)
    if not Path(args.gds).is_file():
        fail(f"no layout {args.gds}")

    layout = db.Layout()
    layout.read(args.gds)
    if args.cell:
        cell = layout.cell(args.cell)
        if cell is None:
            fail(f"{args.gds} has no cell {args.cell}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells, name one with --cell")
        cell = tops[0]

    # Chip area as the deck takes it: the prBoundary, else the layout's extent
    outline = shapes(layout, cell, *PR_BOUNDARY)
    boundary = db.Region(outline).merged() if outline is not None else db.Region()
    if boundary.is_empty():
        boundary = db.Region(cell.bbox())
    chip_area = boundary.area()
    if chip_area <= 0:
        fail(f"{cell.name} has no area")
    chip_box = boundary.bbox()

    um2 = layout.dbu ** 2
    size = round(rules["MFil_h_w"] / layout.dbu)
    step = size // 2
    frames = windows(chip_box, size, step)
    grid = (sorted({edge for frame in frames for edge in (frame.left, frame.right)} | {chip_box.left, chip_box.right}),
            sorted({edge for frame in frames for edge in (frame.bottom, frame.top)} | {chip_box.bottom, chip_box.top}))

    print(f"{cell.name}: {chip_box.width() * layout.dbu:.2f} x {chip_box.height() * layout.dbu:.2f} um, "
          f"{chip_area * um2:,.0f} um2, {len(frames)} windows of {rules['MFil_h_w']:.0f} um")
    print(f"{'layer':<10} {'area um2':>12} {'density':>8} {'global':>8} "
          f"{'window min':>11} {'window max':>11} {'window':>8}  least window at (um)")

    for name, number, low, high, local in LAYERS:
        measured = layer_areas(layout, cell, number, boundary, grid, step, args.threads)
        if measured is None:
            fail(f"{cell.name} has no shapes on {name} ({number}/{DRAWN})")
        steps, areas = measured
        area = sum(areas.values())

        limits = f"{rules[low]:.0%}-{rules[high]:.0%}"
        line = f"{name:<10} {area * um2:>12,.0f} {area / chip_area:>8.2%} {limits:>8}"
        if local:
            densities = [(window_area(steps, areas, frame) / boundary.area(frame), frame) for frame in frames]
            least, where = min(densities, key=lambda entry: entry[0])
            most = max(entry[0] for entry in densities)
            window_limits = f"{rules['MFil_h']:.0%}-{rules['MFil_k']:.0%}"
            line += (f" {least:>11.2%} {most:>11.2%} {window_limits:>8}  "
                     f"({where.left * layout.dbu:.0f}, {where.bottom * layout.dbu:.0f})")
        print(line)


if __name__ == "__main__":
    main()
