#!/usr/bin/env python3
# Congestion picture

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

SCALE_UM = 2.0
COLORS = {
    "die": (40, 40, 40),
    "cells": (90, 110, 90),
    "macro": (70, 110, 200),
    "Horizontal": (255, 60, 40),
    "Vertical": (255, 200, 0),
    "spare": (0, 230, 255),
}
SPARE_MARK_UM = 4.0


class Unreadable(Exception):
    pass


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        raise Unreadable(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    die_points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", die.group(1))]
    if len(die_points) == 2:
        (x0, y0), (x1, y1) = die_points
        die_points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    macros = []
    cells = []
    spares = []
    for entry in components.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", entry)
        if not place:
            continue
        x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
        if words[2].startswith("RM_IHPSG13"):
            macros.append((words[2], x, y, place.group(3)))
        elif not words[2].startswith(("sg13g2_fill", "sg13g2_decap")):
            cells.append((x, y))
            if words[1].startswith("spare_"):
                spares.append((x, y))
    return die_points, macros, cells, spares


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path}: LEF not found")
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_overflow(path):
    # Gcells over the derated capacity, as the route stage lists them
    overflow = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7 or fields[0] not in ("horizontal", "vertical"):
            raise Unreadable(f"{path}: line {number} unreadable: {line}")
        x0, y0, x1, y1, capacity, usage = (float(value) for value in fields[1:])
        overflow.append((fields[0].capitalize(), int(capacity), int(usage), x0, y0, x1, y1))
    return overflow


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--overflow", required=True, help="gcells over capacity, as the route stage lists them")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    try:
        die, macros, cells, spares = read_def(args.def_path)
        sizes = macro_sizes(args.lef)
        overflow = read_overflow(args.overflow)
    except (Unreadable, OSError) as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 1

    # Draw the die box and the cell density
    width = int(max(x for x, _ in die) / SCALE_UM) + 1
    height = int(max(y for _, y in die) / SCALE_UM) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLORS["die"]
    density = numpy.zeros((height, width))
    for x, y in cells:
        density[min(int(y / SCALE_UM), height - 1), min(int(x / SCALE_UM), width - 1)] += 1
    shade = numpy.clip(density / 2.0, 0, 1)[..., None]
    image[:] = (image * (1 - shade) + numpy.array(COLORS["cells"]) * shade).astype(numpy.uint8)

    # Draw the macros
    for master, x, y, orient in macros:
        if master not in sizes:
            print(f"congestion_map: no LEF size for {master}", file=sys.stderr)
            return 1
        macro_width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        image[int(y / SCALE_UM):int((y + macro_height) / SCALE_UM), int(x / SCALE_UM):int((x + macro_width) / SCALE_UM)] = COLORS["macro"]

    # Mark the spare cells
    reach = int(SPARE_MARK_UM / SCALE_UM)
    for x, y in spares:
        row, column = int(y / SCALE_UM), int(x / SCALE_UM)
        image[max(row - reach, 0):row + reach + 1, max(column - reach, 0):column + reach + 1] = COLORS["spare"]

    # Mark the overflowing gcell edges
    by_kind = {"Horizontal": 0, "Vertical": 0}
    for kind, capacity, usage, x0, y0, x1, y1 in overflow:
        by_kind[kind] = by_kind.get(kind, 0) + 1
        image[int(y0 / SCALE_UM):int(y1 / SCALE_UM) + 1, int(x0 / SCALE_UM):int(x1 / SCALE_UM) + 1] = COLORS.get(kind, (255, 0, 255))

    # Blank the area outside the outline, a polygon of axis-parallel edges
    ys = numpy.arange(height)[:, None] * SCALE_UM + SCALE_UM / 2
    xs = numpy.arange(width)[None, :] * SCALE_UM + SCALE_UM / 2
    inside = numpy.zeros((height, width), dtype=bool)
    for (xa, ya), (xb, yb) in zip(die, die[1:] + die[:1]):
        if xa == xb and ya != yb:
            crossing = (ys >= min(ya, yb)) & (ys < max(ya, yb)) & (xs < xa)
            inside ^= crossing
    image[~inside] = 0
    write_png(args.png, image)
    print(f"congestion_map: {len(overflow)} overflowing gcell edges "
          f"({by_kind.get('Horizontal', 0)} horizontal, {by_kind.get('Vertical', 0)} vertical), "
          f"{len(spares)} spare cells marked, picture in {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
