#!/usr/bin/env python3
# ECO pictures

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy

from congestion_map import Unreadable, macro_sizes, read_def, write_png

BLOCK_UM = 2.0
CLOSE_UM = 0.25
MARGIN_UM = 15.0
COLORS = {
    "die": (40, 40, 40),
    "cells": (90, 110, 90),
    "macro": (70, 110, 200),
    "spare": (0, 230, 255),
    "used": (255, 40, 40),
    "revision": (255, 230, 0),
    "Metal1": (230, 230, 230),
    "Metal2": (255, 200, 0),
    "Metal3": (255, 120, 0),
    "Metal4": (60, 220, 60),
    "Metal5": (220, 80, 255),
}
WIRE_HALF_UM = {"Metal1": 0.08, "Metal2": 0.1, "Metal3": 0.1, "Metal4": 0.1, "Metal5": 0.1}


def read_components(path):
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / scale,
                                                   int(match.group(4)) / scale)
    return text, scale, cells


def net_wires(text, scale, name):
    # Take a net's wire segments and via points from the DEF, in um
    escaped = re.escape(name).replace(r"\[", r"\\\[").replace(r"\]", r"\\\]")
    match = re.search(rf"^\s*- {escaped} .*?;\s*$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"net {name} is not in the DEF")
    wires = []
    for element in re.split(r"\+ ROUTED|\bNEW\b", match.group(0))[1:]:
        words = element.split()
        if not words or not words[0].startswith("Metal"):
            continue
        points = []
        last = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", element.split("RECT")[0]):
            x = last[0] if x == "*" else int(x) / scale
            y = last[1] if y == "*" else int(y) / scale
            points.append((x, y))
            last = (x, y)
        if len(points) == 2:
            wires.append((words[0], points[0], points[1]))
        elif points:
            wires.append(("via", points[0], points[0]))
    return wires


def fill(image, box, color, origin, scale):
    height, width, _ = image.shape
    x0 = max(int((box[0] - origin[0]) / scale), 0)
    y0 = max(int((box[1] - origin[1]) / scale), 0)
    x1 = min(int((box[2] - origin[0]) / scale) + 1, width)
    y1 = min(int((box[3] - origin[1]) / scale) + 1, height)
    if x0 < x1 and y0 < y1:
        image[y0:y1, x0:x1] = color


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF after the ECO")
    parser.add_argument("--spares", required=True, help="spares used by the ECO")
    parser.add_argument("--nets", required=True, help="nets routed by the ECO")
    parser.add_argument("--revision-moves", required=True, help="revision bits moved by the ECO")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="SRAM LEF files")
    parser.add_argument("--block-png", required=True)
    parser.add_argument("--close-png", required=True)
    args = parser.parse_args()

    try:
        die, macros, cells, spares = read_def(args.def_path)
        sizes = macro_sizes(args.lef)
        masters = macro_sizes([args.cell_lef])
        text, scale, placed = read_components(args.def_path)
        with open(args.spares) as handle:
            used = [row["name"] for row in csv.DictReader(handle, delimiter="\t")]
        nets = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
        with open(args.revision_moves) as handle:
            pairs = [row["new_cell"] for row in csv.DictReader(handle, delimiter="\t")]
        wires = [wire for name in nets for wire in net_wires(text, scale, name)]
    except (Unreadable, OSError, KeyError, AttributeError) as error:
        print(f"eco_picture: {error}", file=sys.stderr)
        return 1
    missing = [name for name in used + pairs if name not in placed]
    if missing:
        print(f"eco_picture: used spares not in the DEF: {', '.join(missing)}", file=sys.stderr)
        return 1

    # Draw the block with the spare groups and the used spares
    width = int(max(x for x, _ in die) / BLOCK_UM) + 1
    height = int(max(y for _, y in die) / BLOCK_UM) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLORS["die"]
    for x, y in cells:
        fill(image, (x, y, x + 1, y + 1), COLORS["cells"], (0, 0), BLOCK_UM)
    for name, x, y, orient in macros:
        w, h = sizes.get(name, (0, 0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        fill(image, (x, y, x + w, y + h), COLORS["macro"], (0, 0), BLOCK_UM)
    for x, y in spares:
        fill(image, (x - 2, y - 2, x + 2, y + 2), COLORS["spare"], (0, 0), BLOCK_UM)
    for kind, start, end in wires:
        fill(image, (min(start[0], end[0]) - 1, min(start[1], end[1]) - 1, max(start[0], end[0]) + 1,
                     max(start[1], end[1]) + 1), COLORS["used"], (0, 0), BLOCK_UM)
    for name in used:
        _, x, y = placed[name]
        fill(image, (x - 8, y - 8, x + 8, y + 8), COLORS["used"], (0, 0), BLOCK_UM)
    for name in pairs:
        _, x, y = placed[name]
        fill(image, (x - 8, y - 8, x + 8, y + 8), COLORS["revision"], (0, 0), BLOCK_UM)
    write_png(args.block_png, image)
    print(f"eco_picture: {args.block_png}, {width} x {height} pixels at {BLOCK_UM} um")

    # Draw a close view of the used spares and the longest changed nets around them
    # A change of the revision alone uses no spare, so the moved revision cells take their place.
    points = [placed[name][1:] for name in used or pairs]
    if not points:
        print("eco_picture: the ECO uses no spare and moves no revision bit", file=sys.stderr)
        return 1
    points += [point for _, start, end in wires for point in (start, end)
               if min(abs(point[1] - y) for _, y in points) < 60]
    x0 = min(x for x, _ in points) - MARGIN_UM
    y0 = min(y for _, y in points) - MARGIN_UM
    x1 = max(x for x, _ in points) + MARGIN_UM
    y1 = max(y for _, y in points) + MARGIN_UM
    width = int((x1 - x0) / CLOSE_UM) + 1
    height = int((y1 - y0) / CLOSE_UM) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLORS["die"]
    for name, (master, x, y) in placed.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or not (x0 - 20 < x < x1 and y0 - 5 < y < y1):
            continue
        w, h = masters.get(master, (0.48, 3.78))
        color = COLORS["used"] if name in used else COLORS["spare"] if name.startswith("spare_") else COLORS["cells"]
        fill(image, (x + 0.05, y + 0.1, x + w - 0.05, y + h - 0.1), color, (x0, y0), CLOSE_UM)
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "via"):
        for kind, start, end in wires:
            if kind != layer:
                continue
            half = WIRE_HALF_UM.get(layer, 0.2)
            color = COLORS.get(layer, (255, 255, 255))
            fill(image, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                         max(start[0], end[0]) + half, max(start[1], end[1]) + half), color, (x0, y0), CLOSE_UM)
    write_png(args.close_png, image)
    print(f"eco_picture: {args.close_png}, ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um at {CLOSE_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
