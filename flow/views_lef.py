#!/usr/bin/env python3
"""L-shaped outline of the LEF abstract"""

import argparse
import re
import sys


def read_die(def_path):
    units = None
    with open(def_path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                return points, units
    sys.exit(f"views_lef: no DIEAREA in {def_path}")


def rectangles(points):
    # Cut a rectilinear polygon into horizontal bands, and merge bands of equal spans
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        return [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
    edges = []
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
        elif y1 != y2:
            sys.exit("views_lef: the die polygon has a slanted edge")
    levels = sorted({y for x, y in points})
    bands = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if bands and bands[-1][2] == low and bands[-1][3] == spans:
            bands[-1][2] = high
        else:
            bands.append([low, None, high, spans])
    boxes = []
    for low, _, high, spans in bands:
        for left, right in spans:
            boxes.append((left, low, right, high))
    return boxes


def intersect(box, other):
    left, bottom = max(box[0], other[0]), max(box[1], other[1])
    right, top = min(box[2], other[2]), min(box[3], other[3])
    if left < right and bottom < top:
        return (left, bottom, right, top)
    return None


def inside(box, boxes):
    # Count a shape as inside where the L's rectangles cover its whole area
    area = (box[2] - box[0]) * (box[3] - box[1])
    covered = 0
    for other in boxes:
        part = intersect(box, other)
        if part:
            covered += (part[2] - part[0]) * (part[3] - part[1])
    return abs(covered - area) < 1e-6


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return text or "0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract as written by the P&R tool")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="ondes_plx")
    parser.add_argument("--obs-layers", default="Metal1 Metal2 Metal3 Metal4 Metal5")
    parser.add_argument("--grid-layer", default="TopMetal1")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    points, units = read_die(options.def_file)
    boxes = rectangles(points)
    print(f"views_lef: die of {len(points)} points, {len(boxes)} rectangles")
    for box in boxes:
        print("views_lef:   " + " ".join(microns(value, units) for value in box))
    with open(options.lef) as source:
        text = source.read()

    # Find the macro and its obstruction section
    macro = re.search(r"^MACRO " + re.escape(options.macro) + r"\n(.*?)^END " + re.escape(options.macro) + r"\n",
                      text, re.S | re.M)
    if not macro:
        sys.exit(f"views_lef: no MACRO {options.macro} in {options.lef}")
    body = macro.group(1)
    obs = re.search(r"^  OBS\n.*?^  END\n", body, re.S | re.M)
    if "OVERLAP" in body:
        sys.exit("views_lef: the abstract has an OVERLAP shape already")

    # Check that every pin shape lies inside the L
    grid = []
    outside = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        layer = None
        for line in pin.group(2).splitlines():
            match = re.match(r"\s*LAYER (\S+)", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
            if match:
                box = tuple(round(float(value) * units) for value in match.groups())
                if not inside(box, boxes):
                    outside.append(f"{pin.group(1)} on {layer}")
                if layer == options.grid_layer and re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    grid.append(box)
    if outside:
        sys.exit("views_lef: pin shapes outside the die: " + ", ".join(outside[:10]))

    # Block the routing layers over the L, and the grid layer over the straps' extent
    lines = ["  OBS"]
    for layer in options.obs_layers.split():
        lines.append(f"    LAYER {layer} ;")
        for box in boxes:
            lines.append("      RECT " + " ".join(microns(value, units) for value in box) + " ;")
    if grid:
        extent = (min(box[0] for box in grid), min(box[1] for box in grid),
                  max(box[2] for box in grid), max(box[3] for box in grid))
        lines.append(f"    LAYER {options.grid_layer} ;")
        for box in boxes:
            part = intersect(box, extent)
            if part:
                lines.append("      RECT " + " ".join(microns(value, units) for value in part) + " ;")
    else:
        print(f"views_lef: no supply pins on {options.grid_layer}, that layer is left open")

    # Give the outline as the L's rectangles on the OVERLAP layer
    # The notch is then free for a neighbouring block, where SIZE alone would claim the whole box.
    lines.append("    LAYER OVERLAP ;")
    for box in boxes:
        lines.append("      RECT " + " ".join(microns(value, units) for value in box) + " ;")
    lines.append("  END")
    new_obs = "\n".join(lines) + "\n"

    if obs:
        dropped = sorted(set(re.findall(r"LAYER (\S+) ;", obs.group(0))))
        print(f"views_lef: replace the obstructions on {' '.join(dropped)}")
        body = body[:obs.start()] + new_obs + body[obs.end():]
    else:
        body = body + new_obs
    text = text[:macro.start(1)] + body + text[macro.end(1):]

    with open(options.output, "w") as target:
        target.write(text)
    print(f"views_lef: wrote {options.output}, OVERLAP over {len(boxes)} rectangles")


if __name__ == "__main__":
    main()
