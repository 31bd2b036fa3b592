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
    "overflow": (255, 0, 255),
    "spare": (255, 255, 255),
    "text": (230, 230, 230),
}
SPARE_MARK_UM = 4.0
OVERFLOW_MARK_UM = 8.0
DIRECTIONS = ("horizontal", "vertical")

# Usage bands against the derated capacity, by lower bound
BANDS = [
    ("under 70%", 0.0, None),
    ("70-85%", 0.70, (60, 180, 75)),
    ("85-95%", 0.85, (255, 225, 25)),
    ("95-100%", 0.95, (245, 130, 48)),
    ("over 100%", None, (230, 25, 75)),
]
BAND_OPACITY = 0.8

# Glyphs of 5 by 7 pixels, one byte a row from the top, the leftmost pixel in bit 4
GLYPHS = {
    " ": "00000000000000", "%": "18190204081303", "+": "0004041f040400", ",": "000000000c0408",
    "-": "0000001f000000", ".": "00000000000c0c", "/": "00010204081000", ":": "000c0c000c0c00", "_": "0000000000001f",
    "(": "02040808080402", ")": "08040202020408", "<": "02040810080402", ">": "08040201020408",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e",
    "D": "1e11111111111e", "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f",
    "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211",
    "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e",
    "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e",
    "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a",
    "X": "11110a040a1111", "Y": "11110a04040404", "Z": "1f01020408101f",
}
TEXT_SCALE = 3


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


def read_gcell_line(path, number, line):
    fields = line.split()
    if len(fields) != 7 or fields[0] not in DIRECTIONS:
        raise Unreadable(f"{path}: line {number} unreadable: {line}")
    try:
        x0, y0, x1, y1, capacity, usage = (float(value) for value in fields[1:])
    except ValueError:
        raise Unreadable(f"{path}: line {number} unreadable: {line}") from None
    if x1 <= x0 or y1 <= y0 or capacity < 0 or usage < 0:
        raise Unreadable(f"{path}: line {number} is no gcell with a capacity and a usage: {line}")
    return fields[0], capacity, usage, x0, y0, x1, y1


def read_overflow(path):
    # Gcells over the derated capacity, as the route stage lists them
    overflow = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        overflow.append(read_gcell_line(path, number, line))
    return overflow


def read_usage(path):
    # Every gcell's capacity and usage, and the layers that each direction sums
    layers = {}
    gcells = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("layers "):
            fields = line.split()
            if (len(fields) < 3 or fields[1] not in DIRECTIONS or fields[1] in layers
                    or not all(re.fullmatch(r"[A-Za-z0-9_]+", name) for name in fields[2:])):
                raise Unreadable(f"{path}: line {number} unreadable: {line}")
            layers[fields[1]] = fields[2:]
            continue
        gcells.append(read_gcell_line(path, number, line))
    for direction in DIRECTIONS:
        if direction not in layers:
            raise Unreadable(f"{path}: no layers listed for the {direction} direction")
        if not any(gcell[0] == direction for gcell in gcells):
            raise Unreadable(f"{path}: no {direction} gcells")
    return layers, gcells


def band_of(capacity, usage):
    # Give the band's index, or None for a gcell that has no capacity and no usage
    if usage > capacity:
        return len(BANDS) - 1
    if capacity == 0:
        return None
    ratio = usage / capacity
    return max(index for index, (_, bound, _) in enumerate(BANDS[:-1]) if ratio >= bound)


def check_overflow(usage_gcells, overflow):
    # Take both lists from the same route, which gives the same gcells over
    listed = sorted((kind, x0, y0) for kind, _, _, x0, y0, _, _ in overflow)
    counted = sorted((kind, x0, y0) for kind, capacity, usage, x0, y0, _, _ in usage_gcells if usage > capacity)
    if listed != counted:
        raise Unreadable(f"the usage table and the overflow report list other gcells over capacity "
                         f"({len(counted)} and {len(listed)}), so they come from different routes")


def write_png(path, image, software=None):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = chunk(b"tEXt", b"Software\x00" + software.encode()) if software else b""
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text
                           + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def draw_text(canvas, row, column, text, color=COLORS["text"], scale=TEXT_SCALE):
    # Write a line of capitals into a top-down canvas, and return the column after it
    for character in text.upper():
        rows = bytes.fromhex(GLYPHS[character])
        for line, bits in enumerate(rows):
            for dot in range(5):
                if bits & (0x10 >> dot):
                    top = row + line * scale
                    left = column + dot * scale
                    canvas[top:top + scale, left:left + scale] = color
        column += 6 * scale
    return column


def text_width(text, scale=TEXT_SCALE):
    return len(text) * 6 * scale


def die_mask(die, height, width):
    # Mark the pixels inside the outline, a polygon of axis-parallel edges
    ys = numpy.arange(height)[:, None] * SCALE_UM + SCALE_UM / 2
    xs = numpy.arange(width)[None, :] * SCALE_UM + SCALE_UM / 2
    inside = numpy.zeros((height, width), dtype=bool)
    for (xa, ya), (xb, yb) in zip(die, die[1:] + die[:1]):
        if xa == xb and ya != yb:
            inside ^= (ys >= min(ya, yb)) & (ys < max(ya, yb)) & (xs < xa)
    return inside


def fill(image, bottom, top, left, right, color):
    # Paint the rows from bottom and the columns from left up to top and right, clipped to the image
    height, width = image.shape[:2]
    image[max(bottom, 0):max(min(top, height), 0), max(left, 0):max(min(right, width), 0)] = color


def ring(image, bottom, top, left, right, thickness, color):
    fill(image, bottom, bottom + thickness, left, right, color)
    fill(image, top - thickness, top, left, right, color)
    fill(image, bottom, top, left, left + thickness, color)
    fill(image, bottom, top, right - thickness, right, color)


def pixel(value_um, limit):
    return min(max(int(value_um / SCALE_UM + 0.5), 0), limit)


def draw_panel(direction, die, macros, sizes, cells, spares, gcells, overflow):
    # Paint one direction's usage bands over the cell density, bottom row first
    width = int(max(x for x, _ in die) / SCALE_UM) + 1
    height = int(max(y for _, y in die) / SCALE_UM) + 1
    image = numpy.zeros((height, width, 3))
    image[:, :] = COLORS["die"]
    density = numpy.zeros((height, width))
    for x, y in cells:
        density[min(int(y / SCALE_UM), height - 1), min(int(x / SCALE_UM), width - 1)] += 1
    shade = numpy.clip(density / 2.0, 0, 1)[..., None]
    image = image * (1 - shade) + numpy.array(COLORS["cells"]) * shade

    # Paint the bands
    bands = numpy.full((height, width), -1, dtype=int)
    centers = []
    for kind, capacity, usage, x0, y0, x1, y1 in gcells:
        if kind != direction:
            continue
        band = band_of(capacity, usage)
        if band is None:
            continue
        bands[pixel(y0, height):pixel(y1, height), pixel(x0, width):pixel(x1, width)] = band
        centers.append((band, pixel((y0 + y1) / 2, height - 1), pixel((x0 + x1) / 2, width - 1)))
    for index, (_, _, color) in enumerate(BANDS):
        if color:
            painted = bands == index
            image[painted] = image[painted] * (1 - BAND_OPACITY) + numpy.array(color) * BAND_OPACITY

    # Draw the macros over their gcells, whose blocked tracks count as used
    open_area = die_mask(die, height, width)
    for master, x, y, orient in macros:
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        macro_width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        rows = slice(int(y / SCALE_UM), int((y + macro_height) / SCALE_UM))
        columns = slice(int(x / SCALE_UM), int((x + macro_width) / SCALE_UM))
        image[rows, columns] = COLORS["macro"]
        open_area[rows, columns] = False

    # Outline the spare cells
    reach = int(SPARE_MARK_UM / SCALE_UM)
    for x, y in spares:
        row, column = int(y / SCALE_UM), int(x / SCALE_UM)
        ring(image, row - reach, row + reach + 1, column - reach, column + reach + 1, 1, COLORS["spare"])

    # Ring each gcell that the route stage lists over
    reach = int(OVERFLOW_MARK_UM / SCALE_UM)
    for kind, _, _, x0, y0, x1, y1 in overflow:
        if kind == direction:
            ring(image, pixel(y0, height) - reach, pixel(y1, height) + reach, pixel(x0, width) - reach,
                 pixel(x1, width) + reach, 2, COLORS["overflow"])

    # Count the bands outside the macros, and blank the area outside the outline
    counts = [0] * len(BANDS)
    for band, row, column in centers:
        if open_area[row, column]:
            counts[band] += 1
    image[~die_mask(die, height, width)] = 0
    return image.astype(numpy.uint8), counts


def compose(panels, layers, overflow_count):
    # Set the panels side by side under their titles, with the legend below, top row first
    gap = 40
    line = 7 * TEXT_SCALE + 14
    height, width, _ = panels[0][1].shape
    titles = []
    for direction, _, counts in panels:
        summary = ", ".join(f"{name} {count}" for (name, _, _), count in zip(BANDS, counts))
        titles.append((f"{direction} usage, {' + '.join(layers[direction])}", f"gcells off the SRAMs: {summary}"))
    slot = max([width] + [max(text_width(title), text_width(summary, 2)) for title, summary in titles])
    total_width = len(panels) * slot + (len(panels) - 1) * gap

    # Lay out the legend's entries in rows
    size = 7 * TEXT_SCALE
    entries = [(name, color or COLORS["die"], "fill") for name, _, color in BANDS]
    entries += [(f"overflow listed by the route stage ({overflow_count})", COLORS["overflow"], "ring"),
                ("SRAM (blocked tracks count as used)", COLORS["macro"], "fill"), ("spare cell", COLORS["spare"], "ring")]
    top = 2 * line + 10
    row = top + height + 16
    column = 0
    places = []
    for name, color, style in entries:
        if column and column + size + 10 + text_width(name) > total_width:
            row += line
            column = 0
        places.append((row, column, name, color, style))
        column += size + 10 + text_width(name) + 3 * size
    note = "usage against the derated capacity in tracks, summed by gcell over the layers of each direction"
    note_row = row + line
    canvas = numpy.zeros((note_row + line, max(total_width, text_width(note, 2)), 3), dtype=numpy.uint8)

    # Draw the titles, the panels and the legend
    for number, ((_, image, _), (title, summary)) in enumerate(zip(panels, titles)):
        left = number * (slot + gap)
        draw_text(canvas, 8, left, title)
        draw_text(canvas, 8 + line, left, summary, scale=2)
        canvas[top:top + height, left:left + width] = image[::-1]
    for row, column, name, color, style in places:
        canvas[row:row + size, column:column + size] = color
        if style == "ring":
            canvas[row + 3:row + size - 3, column + 3:column + size - 3] = 0
        draw_text(canvas, row, column + size + 10, name)
    draw_text(canvas, note_row, 0, note, scale=2)
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--overflow", required=True, help="gcells over capacity, as the route stage lists them")
    parser.add_argument("--usage", required=True, help="every gcell's capacity and usage, from the same route")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    try:
        die, macros, cells, spares = read_def(args.def_path)
        sizes = macro_sizes(args.lef)
        overflow = read_overflow(args.overflow)
        layers, gcells = read_usage(args.usage)
        check_overflow(gcells, overflow)
        print(f"congestion_map: {len(gcells)} gcell directions read, {len(overflow)} over capacity")
        panels = []
        for direction in DIRECTIONS:
            image, counts = draw_panel(direction, die, macros, sizes, cells, spares, gcells, overflow)
            panels.append((direction, image, counts))
            print(f"congestion_map: {direction} ({' '.join(layers[direction])}), gcells off the SRAMs: "
                  + ", ".join(f"{count} {name}" for (name, _, _), count in zip(BANDS, counts)))
    except (Unreadable, OSError) as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        return 1

    canvas = compose(panels, layers, len(overflow))
    write_png(args.png, canvas[::-1].copy(), software="scripts/congestion_map.py")
    print(f"congestion_map: {len(spares)} spare cells marked, picture in {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
