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
VIA2 = re.compile(r"^Via2_\w+$")
VIA1_OR_VIA2 = re.compile(r"^Via[12]_\w+$")
VIA2_OR_VIA3 = re.compile(r"^Via[23]_\w+$")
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


def stub_turns(old_point, new_point, dbu):
    # Heights of the stub's horizontal run, nearest first: the old access's and the new pin's, then
    # steps of a Metal2 pitch up to 4 um above and below both
    pitch = round(0.42 * dbu)
    heights = [old_point[1], new_point[1]]
    for step in range(1, 11):
        for base in (max(old_point[1], new_point[1]) + step * pitch, min(old_point[1], new_point[1]) - step * pitch):
            heights.append(base)
    seen = []
    for height in heights:
        if height not in seen:
            seen.append(height)
    return seen


def stub_shapes(old_point, new_point, height):
    # Up or down from the old access, across, then to the new pin, dropping empty pieces
    points = [old_point, (old_point[0], height), (new_point[0], height), new_point]
    return [(start, end) for start, end in zip(points, points[1:]) if start != end]


def element_box(element, pad):
    layer, points, via = element_points(element)
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", element)
    if rect:
        x, y = points[0]
        return (x + int(rect.group(1)), y + int(rect.group(2)), x + int(rect.group(3)), y + int(rect.group(4)))
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs) - pad, min(ys) - pad, max(xs) + pad, max(ys) + pad)


def wire_boxes(shapes):
    return [(min(start[0], end[0]) - HALF_WIDTH_M2, min(start[1], end[1]) - HALF_WIDTH_M2,
             max(start[0], end[0]) + HALF_WIDTH_M2, max(start[1], end[1]) + HALF_WIDTH_M2) for start, end in shapes]


def via_box(point):
    return (point[0] - VIA_PAD, point[1] - VIA_PAD, point[0] + VIA_PAD, point[1] + VIA_PAD)


def clash(nets, net, boxes, layer_name, via_pattern):
    # First wire, patch or via of another net on the layer within its spacing of the boxes
    # Metal2 and Metal3 share the width and spacing, and a via's pad stands in for its enclosure.
    for other, lines in nets.items():
        if other == net:
            continue
        for element in net_parts(lines)[1]:
            layer, points, via = element_points(element)
            if not points:
                continue
            if via and via_pattern.match(via) or layer == layer_name and not via:
                other_box = element_box(element, VIA_PAD if via else HALF_WIDTH_M2)
                for box in boxes:
                    if (other_box[0] < box[2] + SPACING_M2 and box[0] < other_box[2] + SPACING_M2
                            and other_box[1] < box[3] + SPACING_M2 and box[1] < other_box[3] + SPACING_M2):
                        return other, element
    return None


def first_clash(nets, net, shapes, via_point, extra_vias=()):
    # First Metal2 wire, patch or Via1 or Via2 of another net within Metal2 spacing of the stub
    boxes = wire_boxes(shapes) + [via_box(via_point)] + [via_box(point) for point in extra_vias]
    return clash(nets, net, boxes, "Metal2", VIA1_OR_VIA2)


def uncovered(rect, boxes):
    # Parts of a rectangle that none of the boxes covers
    pieces = [rect]
    for box in boxes:
        left = []
        for x0, y0, x1, y1 in pieces:
            if box[0] >= x1 or box[2] <= x0 or box[1] >= y1 or box[3] <= y0:
                left.append((x0, y0, x1, y1))
                continue
            if x0 < box[0]:
                left.append((x0, y0, box[0], y1))
            if box[2] < x1:
                left.append((box[2], y0, x1, y1))
            middle = (max(x0, box[0]), min(x1, box[2]))
            if y0 < box[1]:
                left.append((middle[0], y0, middle[1], box[1]))
            if box[3] < y1:
                left.append((middle[0], box[3], middle[1], y1))
        pieces = left
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def between(first, second):
    # Rectangle between two boxes that do not touch, on each axis their overlap or the gap
    sides = []
    for low, high in ((0, 2), (1, 3)):
        if first[high] < second[low]:
            sides.append((first[high], second[low]))
        elif second[high] < first[low]:
            sides.append((second[high], first[low]))
        else:
            sides.append((max(first[low], second[low]), min(first[high], second[high])))
    return sides[0][0], sides[1][0], sides[0][1], sides[1][1]


def own_notch(elements, shapes, via_point):
    # First Metal2 wire, patch or via pad of the net's own wiring that the stub comes within spacing of
    # without touching it, where no other shape of the net fills the gap between them. The gap is then a
    # notch in one polygon, which the spacing rule counts as well, such as a Via2 pad that stands 5 nm
    # out of its wire beside the stub's first run.
    stub = wire_boxes(shapes) + [via_box(via_point)]
    own = []
    for element in elements:
        layer, points, via = element_points(element)
        if points and (via and VIA1_OR_VIA2.match(via) or layer == "Metal2" and not via):
            own.append((element, element_box(element, VIA_PAD if via else HALF_WIDTH_M2)))
    every = [box for _, box in own] + stub
    for element, box in own:
        for piece in stub:
            near = (box[0] < piece[2] + SPACING_M2 and piece[0] < box[2] + SPACING_M2
                    and box[1] < piece[3] + SPACING_M2 and piece[1] < box[3] + SPACING_M2)
            touching = box[0] <= piece[2] and piece[0] <= box[2] and box[1] <= piece[3] and piece[1] <= box[3]
            if near and not touching and uncovered(between(box, piece), every):
                return element
    return None


def metal3_bridge(nets, net, elements, old_point, new_point, old_rects):
    # The net's Metal3 over the old access, carried on to the new pin's column, with a Via2 and a
    # Metal2 run down to the pin. The old access's Via2 and Metal2 patch go with its Via1.
    removed = []
    via2 = None
    for index, element in enumerate(elements):
        layer, points, via = element_points(element)
        if points and points[0] == old_point and layer == "Metal2":
            removed.append(index)
            if via and VIA2.match(via):
                via2 = via
    runs = [element_points(element)[1] for element in elements
            if element_points(element)[0] == "Metal3" and not element_points(element)[2]]
    if via2 is None or not any(old_point in points and points[0][1] == points[-1][1] for points in runs):
        return None
    over = (new_point[0], old_point[1])
    metal3 = wire_boxes([(over, old_point)]) + [via_box(over)]
    if clash(nets, net, metal3, "Metal3", VIA2_OR_VIA3) is not None:
        return None
    path = [(over, new_point)] if over != new_point else []
    if first_clash(nets, net, path, new_point, extra_vias=[over]) is not None:
        return None
    return removed, path, via2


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

        # Cut the old pin's Via1 and every Metal1 shape inside the old pin's box
        cut = [index for index, element in enumerate(elements)
               if element_points(element)[0] == "Metal1" and element_points(element)[1]
               and any(inside(element_points(element)[1][0], rect) for rect in old_rects)]
        for index in sorted(cut, reverse=True):
            del elements[index]

        # Route the stub on Metal2 from the old access to the new pin, around other nets
        path = None
        for turn in stub_turns(old_point, new_point, dbu):
            shapes = stub_shapes(old_point, new_point, turn)
            if first_clash(nets, net, shapes, new_point) is None and own_notch(elements, shapes, new_point) is None:
                path = shapes
                break
        bridge = None
        if path is None:
            bridge = metal3_bridge(nets, net, elements, old_point, new_point, old_rects)
        if path is None and bridge is None:
            raise SpliceError(f"{net}: no stub to {move['new_cell']}/{move['new_pin']} keeps its spacing")
        if path is not None:
            elements += [f"Metal2 ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )" for start, end in path]
        else:
            # No Metal2 path leaves the old access, so the net's own Metal3 carries the bit over
            removed, path, via2 = bridge
            for index in sorted(removed, reverse=True):
                del elements[index]
            cut += removed
            elements.append(f"Metal3 ( {new_point[0]} {old_point[1]} ) ( {old_point[0]} * )")
            elements.append(f"Metal2 ( {new_point[0]} {old_point[1]} ) {via2}")
            elements += [f"Metal2 ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )" for start, end in path]
            print(f"eco_splice: {net}: no Metal2 stub keeps its spacing; Metal3 and Via2 carry the bit to "
                  f"x {new_point[0]}, and the old access's Metal2 and Via2 go")
        elements.append(f"Metal1 ( {new_point[0]} {new_point[1]} ) {access[2]}")
        nets[net] = [join_net(head_text, elements, tail)]
        stubs.append((net, path, new_point))
        print(f"eco_splice: {net}: {len(cut)} shapes cut at {old_point}, stub of {len(path)} pieces to "
              f"{move['new_cell']}/{move['new_pin']} at {new_point}")

    # Check every stub once more against the spliced design
    for net, shapes, via_point in stubs:
        clash = first_clash(nets, net, shapes, via_point)
        if clash is not None:
            raise SpliceError(f"stub of {net} comes within Metal2 spacing of {clash[0]}: {clash[1]}")

    # Write the ECO design
    Path(args.out).write_text(head + "".join("".join(nets[name]) for name in order) + foot)
    print(f"eco_splice: wrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError, KeyError, ValueError) as error:
        print(f"eco_splice: FAIL: {error}")
        sys.exit(1)
