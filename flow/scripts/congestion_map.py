#!/usr/bin/env python3
"""Picture of a globally routed design: cells, macros and the congestion report."""

import argparse
import re
import struct
import zlib
from pathlib import Path

BACKGROUND = (0, 0, 0)
CORE = (60, 60, 60)
MACRO = (70, 110, 60)
OVERFLOW = [(255, 230, 0), (255, 150, 0), (255, 60, 0), (255, 0, 160)]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section):
        master, x, y, orientation = match.groups()
        components.append((master, int(x) / units, int(y) / units, orientation))
    return die, components


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_congestion(path):
    text = Path(path).read_text()
    pattern = (r"capacity:(\d+) usage:(\d+) congestion:(\d+).*?"
               r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    return [(int(over), tuple(map(float, box)))
            for _, _, over, *box in re.findall(pattern, text, re.S)]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y * width:(y + 1) * width] for v in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=900)
    args = parser.parse_args()

    die, components = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    scale = args.height / (die[3] - die[1])
    width = int((die[2] - die[0]) * scale) + 1
    height = args.height + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(box, colour, blend=1.0):
        x0, y0, x1, y1 = (int((v - o) * scale) for v, o in zip(box, (die[0], die[1], die[0], die[1])))
        paint(x0, y0, x1, y1, colour, blend)

    def paint(x0, y0, x1, y1, colour, blend=1.0):
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1 + 1)):
                old = pixels[row + x]
                pixels[row + x] = tuple(int(o + (c - o) * blend) for o, c in zip(old, colour))

    # Cells lighten the bins they stand in, so dense places read lighter
    bin_size = 3
    columns = width // bin_size + 1
    density = [0.0] * (columns * (height // bin_size + 1))
    for master, x, y, orientation in components:
        w, h = sizes.get(master, (0.0, 0.0))
        if h > 20:
            fill((x, y, x + w, y + h), MACRO)
            continue
        column = int((x - die[0]) * scale) // bin_size
        row = int((y - die[1]) * scale) // bin_size
        density[row * columns + column] += w * h
    full = (bin_size / scale) ** 2
    for index, area in enumerate(density):
        if area:
            row, column = divmod(index, columns)
            level = min(1.0, area / full)
            colour = tuple(int(c + (200 - c) * level) for c in CORE)
            x0 = column * bin_size
            y0 = row * bin_size
            paint(x0, y0, x0 + bin_size - 1, y0 + bin_size - 1, colour)

    congestion = read_congestion(args.congestion)
    for over, box in congestion:
        fill(box, OVERFLOW[min(over, len(OVERFLOW)) - 1], 0.85)
    write_png(args.out, width, height, pixels)
    print(f"overflow_tracks {sum(over for over, _ in congestion)}")
    print(f"overflow_edges {len(congestion)}")


if __name__ == "__main__":
    main()
