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


def read_cell_antennas(paths):
    # Gate and diffusion areas of every cell pin, by master and pin
    pins = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA (\S+)", pin.group(2))]
                diff = [float(value) for value in re.findall(r"ANTENNADIFFAREA (\S+)", pin.group(2))]
                pins[(macro.group(1), pin.group(1))] = (direction.group(1) if direction else "INOUT",
                                                        max(gate) if gate else None, max(diff) if diff else None)
    return pins


def read_port_nets(def_path):
    # Instance pins on each port's net, with each instance's master
    masters, nets = {}, {}
    section, name, connections = None, None, []
    with open(def_path) as source:
        for line in source:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)(.*)", line)
                if match:
                    name, rest = match.group(1), match.group(2)
                    connections = []
                elif name is None:
                    continue
                else:
                    rest = line
                text = rest.split("+")[0].split(";")[0]
                connections.extend(re.findall(r"\( (\S+) (\S+) \)", text))
                if "+" in rest or ";" in rest:
                    ports = [pin for inst, pin in connections if inst == "PIN"]
                    for port in ports:
                        nets[port] = [(inst, pin) for inst, pin in connections if inst != "PIN"]
                    name = None
    return masters, nets


def antenna_areas(nets, masters, cells):
    areas, problems = {}, []
    for port, connections in nets.items():
        gate, diff = 0.0, 0.0
        for inst, pin in connections:
            master = masters.get(inst)
            if (master, pin) not in cells:
                problems.append(f"{port}: no LEF pin {master}/{pin} for {inst}")
                continue
            _, pin_gate, pin_diff = cells[(master, pin)]
            if pin_gate is None and pin_diff is None:
                problems.append(f"{port}: {master}/{pin} has no antenna area in the cell LEF")
            gate += pin_gate or 0.0
            diff += pin_diff or 0.0
        areas[port] = (round(gate, 6), round(diff, 6))
    return areas, problems


def set_pin_antennas(name, text, direction, gate, diff):
    # Replace the abstract's own gate and diffusion figures by the ones counted from the cells
    own = {kind: [float(value) for value in re.findall(kind + r" (\S+)", text)]
           for kind in ("ANTENNAGATEAREA", "ANTENNADIFFAREA")}
    text = re.sub(r"^\s*ANTENNA(GATE|DIFF)AREA [^;]*;\n", "", text, flags=re.M)
    lines = []
    if direction == "OUTPUT" or diff > 0:
        lines.append(f"    ANTENNADIFFAREA {diff:.6f} ;")
    if direction == "INPUT" or gate > 0:
        if "ANTENNAMODEL" not in text:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
        gate_line = f"    ANTENNAGATEAREA {gate:.6f} ;"
    else:
        gate_line = None
    use = re.search(r"^\s*USE \w+ ;\n", text, re.M)
    if use is None:
        sys.exit(f"views_lef: pin {name} has no USE line")
    text = text[:use.end()] + "".join(line + "\n" for line in lines) + text[use.end():]
    if gate_line:
        model = re.search(r"^\s*ANTENNAMODEL OXIDE1 ;\n", text, re.M)
        text = text[:model.end()] + gate_line + "\n" + text[model.end():]
    agrees = all(abs(max(own[kind]) - value) < 1e-4 if own[kind] else value == 0
                 for kind, value in (("ANTENNAGATEAREA", gate), ("ANTENNADIFFAREA", diff)))
    return text, agrees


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
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF with the antenna areas of the cells")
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

    # Count the gate area behind each input and the diffusion area behind each output
    if not options.cell_lef:
        sys.exit("views_lef: no --cell-lef, so no antenna areas can be counted")
    cells = read_cell_antennas(options.cell_lef)
    masters, nets = read_port_nets(options.def_file)
    areas, problems = antenna_areas(nets, masters, cells)
    if problems:
        sys.exit("views_lef: " + "; ".join(problems[:10]))
    counts = {"INPUT": 0, "OUTPUT": 0, "unloaded": [], "changed": []}
    pieces, end = [], 0
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, pin_text = pin.groups()
        if re.search(r"USE (POWER|GROUND)", pin_text):
            continue
        if name not in areas:
            sys.exit(f"views_lef: the DEF has no net on pin {name}")
        direction = re.search(r"DIRECTION (\w+)", pin_text).group(1)
        gate, diff = areas[name]
        counts[direction] = counts.get(direction, 0) + 1
        if direction == "INPUT" and gate == 0:
            counts["unloaded"].append(name)
        pin_text, agrees = set_pin_antennas(name, pin_text, direction, gate, diff)
        if not agrees:
            counts["changed"].append(name)
        pieces.append(body[end:pin.start(2)] + pin_text)
        end = pin.end(2)
    body = "".join(pieces) + body[end:]
    obs = re.search(r"^  OBS\n.*?^  END\n", body, re.S | re.M)
    print(f"views_lef: antenna areas of {counts['INPUT']} inputs and {counts['OUTPUT']} outputs "
          f"from {len(options.cell_lef)} cell LEF files")
    if counts["unloaded"]:
        print(f"views_lef: {len(counts['unloaded'])} inputs drive no gate: {' '.join(counts['unloaded'])}")
    print(f"views_lef: {len(counts['changed'])} pins differ from the abstract's own figures"
          + (": " + " ".join(counts["changed"][:10]) if counts["changed"] else ""))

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
