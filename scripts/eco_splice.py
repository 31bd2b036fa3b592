#!/usr/bin/env python3
# Metal-only ECO: splice the routed nets and revision stubs into the changed design

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

NET_START = re.compile(r"^\s*- (\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ELEMENT = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+")
VIA1 = re.compile(r"^Via1_\w+$")
SPACING_M2 = 210
HALF_WIDTH_M2 = 100
VIA_PAD = 145


class SpliceError(Exception):
    pass


def read_sections(path):
    text = Path(path).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SpliceError(f"{path}: no NETS section")
    head_end = text.index("\n", start + 1) + 1
    return text[:head_end], text[head_end:end + 1], text[end + 1:]


def split_nets(body):
    nets = {}
    order = []
    current = None
    for line in body.splitlines(keepends=True):
        match = NET_START.match(line)
        if match and current is None:
            current = match.group(1).replace("\\", "")
            nets[current] = [line]
            order.append(current)
        elif current is not None:
            nets[current].append(line)
        if current is not None and line.rstrip().endswith(";"):
            current = None
    return nets, order


def net_parts(lines):
    # Separate the connections from the wiring and the closing properties
    text = "".join(lines)
    routed = re.search(r"\+ ROUTED", text)
    if not routed:
        return re.sub(r"\s*;\s*$", "", text), [], " ;\n"
    head = text[:routed.start()]
    rest = text[routed.start():]
    tail_match = re.search(r"\s\+ (?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\b|\s*;\s*$", rest)
    tail = rest[tail_match.start():] if tail_match else ""
    wiring = rest[:tail_match.start()] if tail_match else rest
    elements = [piece.strip() for piece in ELEMENT.split(wiring) if piece.strip()]
    return head, elements, tail


def join_net(head, elements, tail):
    if not elements:
        return head.rstrip() + " " + tail.lstrip()
    lines = [head.rstrip() + "\n", f"      + ROUTED {elements[0]}\n"]
    lines += [f"      NEW {element}\n" for element in elements[1:]]
    text = "".join(lines).rstrip("\n")
    return text + (" " + tail.lstrip() if tail.strip() else " ;\n")


def element_points(element):
    layer = element.split()[0]
    points = []
    last = None
    for x, y in POINT.findall(element.split("RECT")[0]):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        points.append((x, y))
        last = (x, y)
    via = element.split(")")[-1].strip().split()
    return layer, points, (via[0] if via and not element.rstrip().endswith(")") else None)


def read_lef_pins(paths, masters):
    pins = defaultdict(list)
    sizes = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in masters else None
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "LAYER":
                layer = words[1]
            elif master and pin and words[0] == "RECT" and layer == "Metal1":
                pins[(master, pin)].append(tuple(float(value) for value in words[1:5]))
            elif master and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins, sizes


def place_rect(rect, origin, size, orient, dbu):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    return (origin[0] + round(x0 * dbu), origin[1] + round(y0 * dbu),
            origin[0] + round(x1 * dbu), origin[1] + round(y1 * dbu))


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist-def", required=True, help="changed design with the changed nets unrouted")
    parser.add_argument("--routed-def", required=True, help="routed nets from the ECO's route step")
    parser.add_argument("--routed-nets", required=True)
    parser.add_argument("--revision-moves", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both designs
    head, body, foot = read_sections(args.netlist_def)
    nets, order = split_nets(body)
    routed_nets, _ = split_nets(read_sections(args.routed_def)[1])
    names = [line.strip() for line in Path(args.routed_nets).read_text().splitlines() if line.strip()]
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", head, re.M):
        components[match.group(1).replace("\\", "")] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                                         match.group(5))
    print(f"eco_splice: {len(nets)} nets, {len(names)} routed by the ECO")

    # Take the routed nets' wiring
    for name in names:
        if name not in nets:
            if name in routed_nets:
                raise SpliceError(f"net {name} is routed but not in the changed design")
            continue
        if name not in routed_nets:
            raise SpliceError(f"net {name} is missing from the routed nets")
        mine, _, _ = net_parts(nets[name])
        theirs, elements, tail = net_parts(routed_nets[name])
        if mine.split() != theirs.split():
            raise SpliceError(f"net {name} has other pins in the routed nets")
        nets[name] = [join_net(mine, elements, tail)]
        print(f"eco_splice: {name}: {len(elements)} pieces")

    # Move each revision bit's stub to the other cell of its pair
    with open(args.revision_moves) as handle:
        moves = list(csv.DictReader(handle, delimiter="\t"))
    masters = {components[move[side]][0] for move in moves for side in ("old_cell", "new_cell")}
    pins, sizes = read_lef_pins(args.lef, masters)
    pair_nets = {name: net_parts(lines) for name, lines in nets.items()
                 if any(f"regs.revision.g_bit" in line for line in lines[:1])}
    pair_cells = [cell for cell in components if cell.startswith("regs.revision.g_bit")]
    stubs = []
    for move in moves:
        net = move["net"]
        head_text, elements, tail = net_parts(nets[net])

        def pin_rects(cell, pin):
            master, origin, orient = components[cell]
            return [place_rect(rect, origin, sizes[master], orient, dbu) for rect in pins[(master, pin)]]

        # Find the old access via
        old_rects = pin_rects(move["old_cell"], move["old_pin"])
        old_vias = [index for index, element in enumerate(elements)
                    if element_points(element)[0] == "Metal1" and element_points(element)[2]
                    and VIA1.match(element_points(element)[2])
                    and any(inside(element_points(element)[1][0], rect) for rect in old_rects)]
        if len(old_vias) != 1:
            raise SpliceError(f"{net}: {len(old_vias)} Via1 on {move['old_cell']}/{move['old_pin']}, expected one")
        old_point = element_points(elements[old_vias[0]])[1][0]

        # Copy the access that the router gave the same pin of most other pairs, relative to the cell
        new_master, new_origin, new_orient = components[move["new_cell"]]
        accesses = []
        for other, (_, other_elements, _) in pair_nets.items():
            for element in other_elements:
                layer, points, via = element_points(element)
                if layer != "Metal1" or not via or not VIA1.match(via):
                    continue
                for cell in pair_cells:
                    master, origin, orient = components[cell]
                    if (master, orient) != (new_master, new_orient):
                        continue
                    if any(inside(points[0], rect) for rect in pin_rects(cell, move["new_pin"])):
                        accesses.append((points[0][0] - origin[0], points[0][1] - origin[1], via))
        if not accesses:
            raise SpliceError(f"{net}: no access to {new_master}/{move['new_pin']} to copy")
        access = max(sorted(set(accesses)), key=accesses.count)
        new_point = (new_origin[0] + access[0], new_origin[1] + access[1])

        # Cut the old via and the Metal2 running over the old pin, and draw the new stub
        del elements[old_vias[0]]
        trimmed = False
        for index, element in enumerate(elements):
            layer, points, via = element_points(element)
            if layer != "Metal2" or via or len(points) != 2 or "RECT" in element:
                continue
            (x0, y0), (x1, y1) = points
            if x0 == x1 == old_point[0] and old_point in points and min(y0, y1) <= new_point[1] <= max(y0, y1):
                far = points[1] if points[0] == old_point else points[0]
                elements[index] = f"Metal2 ( {far[0]} {far[1]} ) ( * {new_point[1]} )"
                trimmed = True
        if trimmed:
            corner = (old_point[0], new_point[1])
            pieces = [f"Metal2 ( {corner[0]} {corner[1]} ) ( {new_point[0]} * )"]
            shapes = [(corner, new_point)]
        else:
            corner = (new_point[0], old_point[1])
            pieces = [f"Metal2 ( {old_point[0]} {old_point[1]} ) ( {corner[0]} * )",
                      f"Metal2 ( {corner[0]} {corner[1]} ) ( * {new_point[1]} )"]
            shapes = [(old_point, corner), (corner, new_point)]
        elements += pieces + [f"Metal1 ( {new_point[0]} {new_point[1]} ) {access[2]}"]
        nets[net] = [join_net(head_text, elements, tail)]
        stubs.append((net, shapes, new_point))
        print(f"eco_splice: {net}: Via1 at {old_point} cut, stub to {move['new_cell']}/{move['new_pin']} at {new_point}")

    # Check the stubs against other nets' Metal2 and Via1
    for net, shapes, via_point in stubs:
        boxes = []
        for start, end in shapes:
            boxes.append((min(start[0], end[0]) - HALF_WIDTH_M2, min(start[1], end[1]) - HALF_WIDTH_M2,
                          max(start[0], end[0]) + HALF_WIDTH_M2, max(start[1], end[1]) + HALF_WIDTH_M2))
        boxes.append((via_point[0] - VIA_PAD, via_point[1] - VIA_PAD, via_point[0] + VIA_PAD, via_point[1] + VIA_PAD))
        for other, lines in nets.items():
            if other == net:
                continue
            for element in net_parts(lines)[1]:
                layer, points, via = element_points(element)
                if not points:
                    continue
                if via and VIA1.match(via) or layer == "Metal2" and not via:
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    pad = VIA_PAD if via else HALF_WIDTH_M2
                    other_box = (min(xs) - pad, min(ys) - pad, max(xs) + pad, max(ys) + pad)
                    for box in boxes:
                        if (other_box[0] < box[2] + SPACING_M2 and box[0] < other_box[2] + SPACING_M2
                                and other_box[1] < box[3] + SPACING_M2 and box[1] < other_box[3] + SPACING_M2):
                            raise SpliceError(f"stub of {net} comes within Metal2 spacing of {other}: {element}")

    # Write the ECO design
    Path(args.out).write_text(head + "".join("".join(nets[name]) for name in order) + foot)
    print(f"eco_splice: wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError, KeyError, ValueError) as error:
        print(f"eco_splice: FAIL: {error}")
        sys.exit(1)
