#!/usr/bin/env python3
# Supply grid current density

import argparse
import csv
import heapq
import itertools
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_views import Unreadable, default_lefs

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0
WORST_LINES = 20


def read_limits(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: current limits not found")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or set(rows[0]) != {"layer", "type", "lef_ma", "limit_ma", "unit"}:
        raise Unreadable(f"{path}: not a current limits file")
    limits = {}
    order = []
    for row in rows:
        if row["unit"] not in ("mA/um", "mA/cut") or row["type"] not in ("routing", "cut"):
            raise Unreadable(f"{path}: unknown unit or type in {row}")
        limits[row["layer"]] = (row["type"], float(row["limit_ma"]), row["unit"])
        order.append(row["layer"])
    # A cut layer lies between the routing layers listed either side of it
    cut_between = {}
    for index, name in enumerate(order):
        if limits[name][0] == "cut" and 0 < index < len(order) - 1:
            cut_between[(order[index - 1], order[index + 1])] = name
            cut_between[(order[index + 1], order[index - 1])] = name
    return limits, cut_between


def statements(text, section):
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return None
    return [" ".join(part.split()) for part in match.group(2).split(";") if part.strip()]


def read_lef(paths):
    """Supply pin boxes of each master, and the layers, cut count and box of each fixed via, in microns."""
    masters = {}
    vias = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path}: LEF not found")
        macro = pin = via = layer = None
        for raw in Path(path).read_text().splitlines():
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "MACRO":
                macro = masters.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}})
            elif keyword == "VIA" and len(words) >= 2 and macro is None:
                via = vias.setdefault(words[1], {"layers": [], "cuts": 0, "box": None})
            elif macro is not None and keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and keyword == "PIN":
                pin = {"use": "", "name": words[1], "boxes": []}
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1].upper()
            elif keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                if via is not None:
                    via["layers"].append(layer)
            elif keyword in ("RECT", "POLYGON") and (pin is not None or via is not None):
                numbers = [float(value) for value in words[1:] if value not in ("MASK",)]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                xs, ys = numbers[0::2], numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
                if pin is not None:
                    pin["boxes"].append((layer, *box))
                elif layer.lower().startswith(("via", "topvia")):
                    via["cuts"] += 1
                else:
                    old = via["box"]
                    via["box"] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                          max(old[2], box[2]), max(old[3], box[3]))
            elif keyword == "END" and len(words) == 2:
                if pin is not None and words[1] == pin["name"]:
                    if pin["use"] in ("POWER", "GROUND"):
                        macro["pins"][pin["name"]] = pin["boxes"]
                    pin = None
                elif via is not None and words[1] in vias and vias[words[1]] is via:
                    via = None
                elif macro is not None and words[1] in masters and masters[words[1]] is macro:
                    macro = None
    return masters, vias


def read_minimum_widths(paths):
    widths = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", match.group(2), re.M)
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M) and width:
                widths[match.group(1)] = float(width.group(1))
    if not widths:
        raise Unreadable("no routing layer widths in the LEF files")
    return widths


def place(box, origin, orient, size):
    """A master's box in DEF coordinates, for the placement origin and orientation."""
    x0, y0, x1, y1 = box
    width, height = size
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        moved.append({"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                      "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient])
    xs = [origin[0] + x for x, _ in moved]
    ys = [origin[1] + y for _, y in moved]
    return min(xs), min(ys), max(xs), max(ys)


def read_def_grid(path, masters, lef_vias):
    """Wire and pin boxes by layer, and vias with their cut counts, of the supply nets."""
    if not Path(path).is_file():
        raise Unreadable(f"{path}: DEF not found")
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    special = statements(text, "SPECIALNETS")
    components = statements(text, "COMPONENTS")
    if special is None or components is None:
        raise Unreadable(f"{path}: no SPECIALNETS or COMPONENTS section")

    # Take the layers, cut count and box of each via, in database units
    vias = {}
    for name, via in lef_vias.items():
        routing = [layer for layer in via["layers"] if not layer.lower().startswith(("via", "topvia"))]
        if len(routing) == 2 and via["box"]:
            vias[name] = (max(1, via["cuts"]), routing[0], routing[1], tuple(round(value * dbu) for value in via["box"]))
    for statement in statements(text, "VIAS") or []:
        name = statement.split()[1]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", statement)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", statement)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
        if rowcol and layers and cut and spacing and enclosure:
            rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            width = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))
            height = rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))
            extend_x = max(int(enclosure.group(1)), int(enclosure.group(3)))
            extend_y = max(int(enclosure.group(2)), int(enclosure.group(4)))
            box = (-width // 2 - extend_x, -height // 2 - extend_y, width // 2 + extend_x, height // 2 + extend_y)
            vias[name] = (rows * columns, layers.group(1), layers.group(3), box)
        else:
            raise Unreadable(f"{path}: via {name} is not a cut array (ROWCOL, CUTSIZE, CUTSPACING, ENCLOSURE)")

    boxes = defaultdict(list)
    via_list = []
    pins_of = defaultdict(list)
    for statement in special:
        tokens = statement.split()
        if tokens[0] != "-":
            raise Unreadable(f"{path}: unparsed special net '{statement[:60]}'")
        net = tokens[1]
        index = 2
        layer = None
        width = 0
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                if token == "SHIELD":
                    index += 1
                layer = tokens[index + 1]
                width = int(tokens[index + 2])
                point = None
                index += 3
            elif token == "+" and tokens[index + 1] in ("SHAPE", "MASK", "USE", "SOURCE", "WEIGHT", "STYLE",
                                                       "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"):
                index += 3
            elif token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 1
            elif token == "+" and tokens[index + 1] == "RECT":
                numbers = [int(value) for value in tokens[index + 3:index + 11] if value not in "()"]
                boxes[tokens[index + 2]].append((net, *numbers))
                index += 11
            elif token == "+" and tokens[index + 1] == "POLYGON":
                end = index + 3
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                numbers = [int(value) for value in tokens[index + 3:end] if value not in "()"]
                xs, ys = numbers[0::2], numbers[1::2]
                boxes[tokens[index + 2]].append((net, min(xs), min(ys), max(xs), max(ys)))
                index = end
            elif token == "(" and layer is None:
                # connection ( component pin ) ahead of the wiring
                pins_of[net].append((tokens[index + 1], tokens[index + 2]))
                index += 4
            elif token == "(":
                x = point[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                y = point[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
                close = tokens.index(")", index)
                if point is not None and width > 0:
                    half = width // 2
                    boxes[layer].append((net, min(x, point[0]) - half, min(y, point[1]) - half,
                                         max(x, point[0]) + half, max(y, point[1]) + half))
                point = (x, y)
                index = close + 1
            elif token in vias and point is not None:
                count, bottom, top, (bx0, by0, bx1, by1) = vias[token]
                columns = rows = 1
                step_x = step_y = 0
                if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                    columns, rows = int(tokens[index + 2]), int(tokens[index + 4])
                    step_x, step_y = int(tokens[index + 6]), int(tokens[index + 7])
                    index += 8
                else:
                    index += 1
                x, y = point
                box = (x + bx0, y + by0, x + bx1 + (columns - 1) * step_x, y + by1 + (rows - 1) * step_y)
                via_list.append((net, token, count * columns * rows, bottom, top, box))
            else:
                raise Unreadable(f"{path}: net {net}: unparsed token '{token}' in special wiring")

    # Add the supply pins of the instances, which the solver meshes as part of the grid
    wanted = {}
    for net, pins in pins_of.items():
        for component, pin in pins:
            wanted[(component, pin)] = net
    for statement in components:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not match:
            continue
        name, master_name = match.group(1), match.group(2)
        master = masters.get(master_name)
        if master is None:
            raise Unreadable(f"{path}: component {name} of master {master_name}, which no LEF defines")
        origin = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
        for pin, pin_boxes in master["pins"].items():
            net = wanted.get((name, pin)) or wanted.get(("*", pin))
            if net is None:
                continue
            for layer, *box in pin_boxes:
                placed = place(box, origin, match.group(5), master["size"])
                boxes[layer].append((net, *(round(value * dbu) for value in placed)))
    return dbu, boxes, via_list


class ShapeIndex:
    def __init__(self, entries, dbu):
        self.bins = defaultdict(list)
        self.step = int(BIN_UM * dbu)
        for key, item, (x0, y0, x1, y1) in entries:
            for bx in range(x0 // self.step, x1 // self.step + 1):
                for by in range(y0 // self.step, y1 // self.step + 1):
                    self.bins[(key, bx, by)].append((item, x0, y0, x1, y1))

    def holding(self, key, *points):
        """Entries under the key whose box holds every point, within a database unit."""
        x, y = points[0]
        for item, x0, y0, x1, y1 in self.bins.get((key, x // self.step, y // self.step), ()):
            if all(x0 - 1 <= px <= x1 + 1 and y0 - 1 <= py <= y1 + 1 for px, py in points):
                yield item, (x0, y0, x1, y1)


def width_across(box, a, b):
    x0, y0, x1, y1 = box
    if a[1] == b[1]:
        return y1 - y0
    if a[0] == b[0]:
        return x1 - x0
    return min(x1 - x0, y1 - y0)


def main():
    parser = argparse.ArgumentParser(description="Supply grid current density against the long-life limits.")
    parser.add_argument("--ir-dir", default="build/signoff/ondes_plx/ir")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--limits", default="build/longlife/current_limits.csv")
    parser.add_argument("--report", default="build/reports/grid_current.rpt")
    parser.add_argument("--lef", action="append",
                        help="technology, cell and macro LEF files (default: the platform's, as the flow reads them)")
    args = parser.parse_args()
    lefs = args.lef or default_lefs()

    # Read the limits and the grid
    try:
        print(f"grid_current: reading {args.limits}")
        limits, cut_between = read_limits(args.limits)
        print(f"grid_current: reading {len(lefs)} LEF files")
        masters, lef_vias = read_lef(lefs)
        minimum_width = read_minimum_widths(lefs)
        print(f"grid_current: reading the supply wiring of {args.def_file}")
        dbu, boxes, via_list = read_def_grid(args.def_file, masters, lef_vias)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f"grid_current: ERROR: {error}")
        print("grid_current: FAIL, the inputs could not be read")
        return 1
    order_of = {name: number for number, name in enumerate(limits)}
    wires = ShapeIndex([((net, layer), None, tuple(box)) for layer, entries in boxes.items()
                        for net, *box in entries], dbu)
    via_index = ShapeIndex([((net, bottom, top), number, box)
                            for number, (net, name, count, bottom, top, box) in enumerate(via_list)], dbu)
    print(f"grid_current: {sum(len(entries) for entries in boxes.values())} wire and pin shapes, "
          f"{len(via_list)} vias")

    faults = []
    worst = {}
    worst_lines = []
    judged = defaultdict(int)
    sequence = itertools.count()
    over = defaultdict(int)
    unmatched = defaultdict(int)
    via_current = defaultdict(float)
    via_where = {}
    rows_read = 0

    def judge(key, value, detail):
        limit = limits[key[1]][1]
        if key not in worst or value > worst[key][0]:
            worst[key] = (value, limit, detail)
        if value > limit:
            over[key] += 1
        judged[key[1]] += 1
        entry = (value / limit, next(sequence), key, value, detail)
        if len(worst_lines) < WORST_LINES:
            heapq.heappush(worst_lines, entry)
        elif entry[0] > worst_lines[0][0]:
            heapq.heapreplace(worst_lines, entry)

    for net in args.nets:
        path = Path(args.ir_dir) / f"{net}.current.csv"
        if not path.is_file():
            faults.append(f"{path}: not found")
            continue
        if not any(entry[0] == net for entries in boxes.values() for entry in entries):
            faults.append(f"{net}: no special wiring in {args.def_file}")
            continue
        print(f"grid_current: reading {path}")
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or [name.strip() for name in header] != HEADER:
                faults.append(f"{path}: header is {header}, not {HEADER}")
                continue
            count = 0
            for number, row in enumerate(reader, start=2):
                if not row:
                    continue
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row
                    a = (round(float(x0) * dbu), round(float(y0) * dbu))
                    b = (round(float(x1) * dbu), round(float(y1) * dbu))
                    milliamperes = abs(float(amperes)) * 1e3
                except ValueError:
                    faults.append(f"{path}:{number}: unparsed row {row}")
                    continue
                if not math.isfinite(milliamperes):
                    faults.append(f"{path}:{number}: current {amperes}")
                    continue
                count += 1

                # Judge a segment by the narrowest wire or pin that holds it
                if layer0 == layer1:
                    if limits.get(layer0, ("",))[0] != "routing":
                        faults.append(f"{path}:{number}: no limit for layer {layer0}")
                        continue
                    widths = [width_across(box, a, b) for _, box in wires.holding((net, layer0), a, b)]
                    widths = [width for width in widths if width > 0]
                    if widths:
                        width_um = min(widths) / dbu
                        note = ""
                    elif layer0 in minimum_width:
                        # The solver also meshes shapes that the DEF does not hold, so such a segment
                        # is judged at the layer's minimum width, which can only raise its density.
                        unmatched[(net, layer0)] += 1
                        width_um = minimum_width[layer0]
                        note = ", minimum width"
                    else:
                        faults.append(f"{path}:{number}: no width for {layer0}")
                        continue
                    judge((net, layer0, "segment"), milliamperes / width_um,
                          f"{milliamperes:.4f} mA in {width_um:.3f} um{note} at ({x0}, {y0})-({x1}, {y1})")
                    continue

                # Add a via connection to the via that holds its end, since the solver splits an array
                cut = cut_between.get((layer0, layer1))
                if cut is None:
                    faults.append(f"{path}:{number}: no cut layer between {layer0} and {layer1}")
                    continue
                bottom, top = (layer0, layer1) if order_of[layer0] < order_of[layer1] else (layer1, layer0)
                low, high = (a, b) if bottom == layer0 else (b, a)
                found = [item for item, _ in via_index.holding((net, bottom, top), low)] \
                    or [item for item, _ in via_index.holding((net, bottom, top), high)]
                if not found:
                    # Judge a connection that no via of the DEF holds as a single cut
                    unmatched[(net, cut)] += 1
                    judge((net, cut, "via"), milliamperes,
                          f"{milliamperes:.4f} mA in 1 cut (no via of the DEF) at ({x0}, {y0})")
                    continue
                via_current[found[0]] += milliamperes
                via_where[found[0]] = (net, cut)
            rows_read += count
            print(f"grid_current: {net}: {count} segments and via connections read")
            if count == 0:
                faults.append(f"{path}: no rows")

    # Judge each via by its current over its cuts
    for number, milliamperes in via_current.items():
        net, cut = via_where[number]
        _, name, cuts, _, _, (bx0, by0, bx1, by1) = via_list[number]
        judge((net, cut, "via"), milliamperes / cuts,
              f"{milliamperes:.4f} mA in {cuts} cuts ({name}) at "
              f"({(bx0 + bx1) / 2 / dbu:.3f}, {(by0 + by1) / 2 / dbu:.3f})")
    if not worst:
        faults.append("nothing judged")

    # Report the worst of each layer and via level, over both nets
    order = list(limits)
    lines = [f"current {args.ir_dir}/{{{','.join(args.nets)}}}.current.csv",
             f"limits {args.limits} (70% of the LEF current density)",
             f"wiring {args.def_file}",
             "",
             "worst by layer",
             f"{'layer':10} {'kind':8} {'judged':>7} {'worst':>10} {'limit':>8} {'unit':7} {'of limit':>8} {'over':>5}  "
             f"net  where"]
    for layer in order:
        keys = [key for key in worst if key[1] == layer]
        if not keys:
            kind = "segment" if limits[layer][0] == "routing" else "via"
            lines.append(f"{layer:10} {kind:8} {0:>7} {'-':>10} {limits[layer][1]:>8.4f} "
                         f"{limits[layer][2]:7} {'-':>8} {0:>5}  no supply wiring or current on this level")
            continue
        key = max(keys, key=lambda key: worst[key][0])
        value, limit, detail = worst[key]
        lines.append(f"{layer:10} {key[2]:8} {judged[layer]:>7} {value:>10.4f} {limit:>8.4f} {limits[layer][2]:7} "
                     f"{100 * value / limit:>7.1f}% {sum(over[other] for other in keys):>5}  {key[0]}  {detail}")

    # List the worst segments and vias, against their limits
    lines += ["",
              f"worst {len(worst_lines)} segments and vias, by share of their limit",
              f"{'net':5} {'layer':10} {'kind':8} {'value':>10} {'unit':7} {'of limit':>8}  where"]
    for share, _, (net, layer, kind), value, detail in sorted(worst_lines, reverse=True):
        lines.append(f"{net:5} {layer:10} {kind:8} {value:>10.4f} {limits[layer][2]:7} {100 * share:>7.1f}%  {detail}")

    # Report the worst per net and layer
    lines += ["",
              "worst by net and layer",
              f"{'net':5} {'layer':10} {'kind':8} {'worst':>10} {'limit':>8} {'unit':7} {'over':>6}  where"]
    for key in sorted(worst, key=lambda key: (key[0], order.index(key[1]), key[2])):
        value, limit, detail = worst[key]
        net, layer, kind = key
        lines.append(f"{net:5} {layer:10} {kind:8} {value:>10.4f} {limit:>8.4f} {limits[layer][2]:7} "
                     f"{over[key]:>6}  {detail}")
    lines.append("")
    for (net, layer), count in sorted(unmatched.items(), key=lambda item: (item[0][0], order.index(item[0][1]))):
        lines.append(f"note: {net} {layer}: {count} rows in no wire, pin or via of the DEF, "
                     "judged at the minimum width or as one cut")
    lines.append("")
    for fault in faults:
        lines.append(f"error: {fault}")

    # Verdict
    total_over = sum(over.values())
    if faults or rows_read == 0:
        verdict = f"FAIL, {len(faults)} input errors"
    elif total_over:
        verdict = f"FAIL, {total_over} segments or vias over 70% of the LEF current density"
    else:
        verdict = f"PASS, {rows_read} segments and vias within their limits"
    lines.append(f"verdict: {verdict}")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    for line in filter(None, lines[:-1]):
        print(f"grid_current: {line}")
    print(f"grid_current: report in {report}")
    print(f"grid_current: {verdict}")
    return 1 if faults or rows_read == 0 or total_over else 0


if __name__ == "__main__":
    sys.exit(main())
