#!/usr/bin/env python3
"""Agreement of the hand-off views"""

import argparse
import re
import sys


def bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_lef(path, macro):
    with open(path) as source:
        text = source.read()
    match = re.search(r"^MACRO " + re.escape(macro) + r"\n(.*?)^END " + re.escape(macro) + r"\n", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    signals, supplies, shapes = {}, {}, {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, text = pin.groups()
        direction = re.search(r"DIRECTION (\w+)", text)
        direction = direction.group(1).lower() if direction else "none"
        use = re.search(r"USE (\w+)", text)
        use = use.group(1).upper() if use else "SIGNAL"
        layers = set(re.findall(r"LAYER (\S+) ;", re.sub(r"ANTENNA.*", "", text)))
        shapes[name] = set()
        for port in re.findall(r"PORT\n(.*?)END\n", text, re.S):
            layer = None
            for line in port.splitlines():
                found = re.match(r"\s*LAYER (\S+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
                if found:
                    shapes[name].add((layer,) + tuple(float(value) for value in found.groups()))
        if use in ("POWER", "GROUND"):
            supplies[name] = (use, layers)
        else:
            signals[name] = direction
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    overlap = []
    if obs:
        for layer in re.finditer(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)*)", obs.group(1)):
            if layer.group(1) == "OVERLAP":
                for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", layer.group(2)):
                    overlap.append(tuple(float(value) for value in rect))
    return signals, supplies, overlap, shapes


def read_lef_details(path, macro):
    # Obstructions by layer and the antenna areas of each signal pin
    with open(path) as source:
        text = source.read()
    body = re.search(r"^MACRO " + re.escape(macro) + r"\n(.*?)^END " + re.escape(macro) + r"\n", text, re.S | re.M).group(1)
    obs, antennas = {}, {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if block:
        for layer in re.finditer(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)*)", block.group(1)):
            rects = [tuple(float(value) for value in rect)
                     for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", layer.group(2))]
            obs.setdefault(layer.group(1), []).extend(rects)
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        antennas[pin.group(1)] = {kind: [float(value) for value in re.findall(kind + r" (\S+)", pin.group(2))]
                                  for kind in ("ANTENNAGATEAREA", "ANTENNADIFFAREA")}
    return obs, antennas


def read_die_polygon(path):
    units = 1000
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                return points, units
    return None, units


def inside_polygon(x, y, points):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def notch_cells(points):
    # Grid cells of the bounding box that lie outside the die polygon
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    cells = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not inside_polygon((left + right) / 2, (bottom + top) / 2, points):
                cells.append((left, bottom, right, top))
    return cells


def overlap_area(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0


def read_tech(path):
    with open(path) as source:
        text = source.read()
    routing = set()
    for layer in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", layer.group(2)):
            routing.add(layer.group(1))
    vias = {}
    for via in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END \1\b", text, re.S | re.M | re.I):
        vias[via.group(1)] = [name for name in re.findall(r"LAYER (\S+)", via.group(2)) if name in routing]
    return routing, vias


def read_macro_layers(paths):
    # Size and the routing layers of the obstructions and pins of every block macro
    macros = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
            if not re.search(r"CLASS BLOCK", macro.group(2)):
                continue
            size = re.search(r"SIZE (\S+) BY (\S+)", macro.group(2))
            layers = set(re.findall(r"LAYER (\S+)", macro.group(2)))
            macros[macro.group(1)] = ((float(size.group(1)), float(size.group(2))), layers)
    return macros


def read_def_usage(path, routing, vias, macros, units):
    # Points where the block's wires, vias and macros use each routing layer, in microns
    used = {}
    section = None
    statement = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as source:
        for line in source:
            if line.startswith(("SPECIALNETS ", "NETS ", "COMPONENTS ", "VIAS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "VIAS":
                match = re.match(r"\s*- (\S+).*?\+ LAYERS (\S+) \S+ (\S+)", line)
                if match:
                    vias[match.group(1)] = [match.group(2), match.group(3)]
            elif section == "COMPONENTS":
                match = re.match(r"\s*- \S+ (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(1) in macros:
                    (width, height), layers = macros[match.group(1)]
                    if match.group(4) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(2)) / units, int(match.group(3)) / units
                    for layer in layers & routing:
                        used.setdefault(layer, []).extend([(x, y), (x + width, y), (x, y + height), (x + width, y + height)])
            elif section in ("NETS", "SPECIALNETS"):
                for rect in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    x1, y1, x2, y2 = (int(value) / units for value in rect.groups()[1:])
                    used.setdefault(rect.group(1), []).extend([(x1, y1), (x2, y2)])
                match = statement.search(line)
                if not match or match.group(1) not in routing:
                    continue
                layer = match.group(1)
                last = None
                for found in point.finditer(line, match.end()):
                    x = last[0] if found.group(1) == "*" else int(found.group(1)) / units
                    y = last[1] if found.group(2) == "*" else int(found.group(2)) / units
                    last = (x, y)
                    used.setdefault(layer, []).append(last)
                name = line.split()[-1].rstrip(";")
                if last and name in vias:
                    for via_layer in vias[name]:
                        used.setdefault(via_layer, []).append(last)
    return used


def check_obstructions(obs, shapes, used, die, problems):
    # Every used routing layer must lie under its obstructions, and the notch must stay free
    covered = []
    for layer in sorted(used):
        rects = obs.get(layer, [])
        if not rects:
            problems.append(f"obs: {layer} is used by the block but has no OBS")
            continue
        tolerance = 1e-3
        missed = [spot for spot in used[layer]
                  if not any(rect[0] - tolerance <= spot[0] <= rect[2] + tolerance
                             and rect[1] - tolerance <= spot[1] <= rect[3] + tolerance for rect in rects)]
        if missed:
            problems.append(f"obs: {len(missed)} of {len(used[layer])} points of {layer} lie outside its OBS, "
                            f"the first at {missed[0][0]:.3f} {missed[0][1]:.3f}")
        else:
            covered.append(layer)
    print(f"{'FAIL' if len(covered) < len(used) else 'PASS'} obs: {len(covered)} of {len(used)} used layers "
          f"under OBS ({' '.join(covered)})")
    notch = notch_cells(die)
    intruders = []
    for layer, rects in obs.items():
        intruders.extend(f"OBS on {layer}" for rect in rects if any(overlap_area(rect, cell) > 0 for cell in notch))
    for name, pin_shapes in shapes.items():
        intruders.extend(f"pin {name}" for shape in pin_shapes if any(overlap_area(shape[1:], cell) > 0 for cell in notch))
    for intruder in intruders[:10]:
        problems.append(f"notch: {intruder} reaches into the notch")
    if len(intruders) > 10:
        problems.append(f"notch: {len(intruders) - 10} more shapes in the notch")
    area = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cell in notch)
    print(f"{'FAIL' if intruders else 'PASS'} notch: {area:.0f} um2 free of OBS and pins")


def check_antennas(signals, antennas, problems):
    kinds = {"input": ("ANTENNAGATEAREA", "gate"), "output": ("ANTENNADIFFAREA", "diffusion")}
    missing = []
    for name, direction in sorted(signals.items()):
        kind, label = kinds.get(direction, (None, "antenna"))
        values = antennas.get(name, {}).get(kind, []) if kind else []
        if len(values) != 1 or values[0] < 0:
            missing.append(f"antenna: {direction} {name} has no single {label} area")
    problems.extend(missing[:10])
    if len(missing) > 10:
        problems.append(f"antenna: {len(missing) - 10} more pins without antenna areas")
    print(f"{'FAIL' if missing else 'PASS'} antenna: {len(signals) - len(missing)} of {len(signals)} signal pins "
          "with a gate area (inputs) or a diffusion area (outputs)")


def liberty_arcs(path):
    # Related pins and timing types of each pin's arcs
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    arcs = {}
    pins = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)]
    for index, (start, name) in enumerate(pins):
        end = pins[index + 1][0] if index + 1 < len(pins) else len(text)
        arcs[name] = set(re.findall(r"related_pin\s*:\s*\"?([^\";]*)\"?\s*;\s*timing_type\s*:\s*(\w+)", text[start:end]))
    return arcs


def check_scan_arcs(path, signals, problems):
    # The shift model must carry setup and hold into every chain, clock to output out of it, and the enables
    arcs = liberty_arcs(path)
    wanted = {}
    for name, direction in signals.items():
        if name.startswith("scan_in[") or name in ("scan_en", "test_mode"):
            wanted[name] = ("setup_rising", "hold_rising")
        elif name.startswith("scan_out["):
            wanted[name] = ("rising_edge",)
    lacking = [f"{name} {kind}" for name, kinds in sorted(wanted.items()) for kind in kinds
               if kind not in {timing_type for _, timing_type in arcs.get(name, ())}]
    for item in lacking[:10]:
        problems.append(f"scan {path}: no {item} arc")
    print(f"{'FAIL' if lacking or not wanted else 'PASS'} scan arcs {path}: {len(wanted)} scan ports")
    if not wanted:
        problems.append(f"scan {path}: no scan ports in the LEF")


def spef_capacitance(path):
    total = 0.0
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
    return total


def check_spef_scales(scales, problems):
    # Each corner's parasitics must carry its capacitance factor over the typical file
    totals = {corner: spef_capacitance(path) for corner, (path, _) in scales.items()}
    if "typ" not in scales or totals["typ"] <= 0:
        problems.append("spef: no typical file to scale against")
        print("FAIL spef scales: no typical file")
        return
    failed = False
    for corner, (path, factor) in sorted(scales.items()):
        ratio = totals[corner] / totals["typ"]
        if abs(ratio - factor / scales["typ"][1]) > 1e-3:
            failed = True
            problems.append(f"spef {path}: capacitance {ratio:.4f} times the typical file, not {factor}")
        print(f"spef: {corner} {totals[corner]:.3f} pF of wire capacitance, {ratio:.4f} times typical")
    print(f"{'FAIL' if failed else 'PASS'} spef scales")


def read_die_area(path):
    points, _ = read_die_polygon(path)
    if points is None:
        return None
    twice = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2


def read_def_pins(path):
    # Collect each pin's shapes in DEF units, moved to its placement
    units, pins, text = 1000, {}, []
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("PINS ") or text:
                text.append(line)
            if line.startswith("END PINS"):
                break
    for entry in " ".join(text).split(" - ")[1:]:
        name = entry.split()[0]
        shapes = set()
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                shapes.add(("orientation", orient))
                continue
            for layer in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                left, bottom, right, top = (int(value) for value in layer.groups()[1:])
                shapes.add((layer.group(1), x + left, y + bottom, x + right, y + top))
        pins[name] = shapes
    return pins, units


def read_verilog(path, module):
    with open(path) as source:
        text = source.read()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        return None
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*?);", re.M)
    for found in declaration.finditer(match.group(1)):
        direction, msb, lsb, names = found.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if msb is None:
                ports[name] = direction
            else:
                for bit in bits(name, int(msb), int(lsb)):
                    ports[bit] = direction
    return ports


def read_liberty(path, cell):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    types = {}
    for found in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        fields = dict(re.findall(r"(bit_from|bit_to)\s*:\s*(\d+)", found.group(2)))
        if "bit_from" in fields and "bit_to" in fields:
            types[found.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))

    # Walk the groups of the cell with a stack of open groups
    token = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
    stack = []
    pins, supplies = {}, set()
    buses = {}
    found_cell = False
    for match in token.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2)
            stack.append({"kind": kind, "name": name, "attributes": {}})
            if kind == "cell" and name == cell:
                found_cell = True
        elif match.group(0) == "}":
            if not stack:
                continue
            group = stack.pop()
            inside_cell = any(outer["kind"] == "cell" and outer["name"] == cell for outer in stack)
            if not inside_cell:
                continue
            if group["kind"] == "pg_pin":
                supplies.add(group["name"])
            elif group["kind"] == "pin":
                direction = group["attributes"].get("direction")
                bus = stack[-1] if stack and stack[-1]["kind"] == "bus" else None
                if direction is None and bus:
                    direction = bus["attributes"].get("direction")
                pins[group["name"]] = direction or "none"
                if bus:
                    buses.setdefault(bus["name"], []).append(group["name"])
            elif group["kind"] == "bus" and group["name"] not in buses:
                width = types.get(group["attributes"].get("bus_type", ""))
                if width is None:
                    pins[group["name"]] = "unknown bus width"
                else:
                    for bit in bits(group["name"], *width):
                        pins[bit] = group["attributes"].get("direction", "none")
        elif stack:
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip()
    if not found_cell:
        return None
    return pins, supplies


def read_spef_ports(path):
    directions = {"I": "input", "O": "output", "B": "inout"}
    names, ports = {}, {}
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*"):
                keyword = line.split()[0]
                if keyword in ("*NAME_MAP", "*PORTS"):
                    section = keyword
                    continue
                if keyword in ("*D_NET", "*R_NET"):
                    break
            fields = line.split()
            if not fields:
                if section == "*PORTS":
                    section = None
                continue
            if section == "*NAME_MAP" and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif section == "*PORTS":
                name = names.get(fields[0], fields[0]).replace("\\", "")
                ports[name] = directions.get(fields[1], fields[1])
    return ports


def compare(label, reference, other, problems):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    for name in missing[:20]:
        problems.append(f"{label}: {name} is missing")
    for name in extra[:20]:
        problems.append(f"{label}: {name} is extra")
    for name in turned[:20]:
        problems.append(f"{label}: {name} is {other[name]}, the LEF has {reference[name]}")
    for count, kind in ((len(missing), "missing"), (len(extra), "extra"), (len(turned), "turned")):
        if count > 20:
            problems.append(f"{label}: {count - 20} more {kind}")
    verdict = "FAIL" if missing or extra or turned else "PASS"
    print(f"{verdict} {label}: {len(other)} pins against {len(reference)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--top", default="ondes_plx")
    parser.add_argument("--grid-layer", default="TopMetal1")
    parser.add_argument("--def", dest="def_file", help="routed DEF, whose die polygon the outline must cover")
    parser.add_argument("--tech-lef", help="technology LEF, for the routing layers and vias of the DEF")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro placed in the DEF")
    parser.add_argument("--shift-lib", action="append", default=[], help="timing model that must carry the scan arcs")
    parser.add_argument("--spef-scale", action="append", default=[], metavar="CORNER=PATH=FACTOR",
                        help="parasitics of a corner and its capacitance factor")
    options = parser.parse_args()
    problems = []

    # Read the abstract
    lef = read_lef(options.lef, options.top)
    if lef is None:
        print(f"FAIL lef: no MACRO {options.top} in {options.lef}")
        return 1
    signals, supplies, overlap, shapes = lef
    print(f"views_check: {options.lef} has {len(signals)} signal pins and supplies {' '.join(sorted(supplies))}")

    # Check the supply pins and the outline
    expected = {"VDD": "POWER", "VSS": "GROUND"}
    for name, use in expected.items():
        if name not in supplies:
            problems.append(f"lef: no supply pin {name}")
        elif supplies[name][0] != use or supplies[name][1] != {options.grid_layer}:
            problems.append(f"lef: {name} is USE {supplies[name][0]} on {' '.join(sorted(supplies[name][1]))}")
    if not overlap:
        problems.append("lef: no OVERLAP outline")
    elif options.def_file:
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in overlap)
        die_area = read_die_area(options.def_file)
        if die_area is None or abs(area - die_area) > 1.0:
            problems.append(f"lef: the OVERLAP outline covers {area:.1f} um2, the die {die_area} um2")
    print(f"{'FAIL' if any(p.startswith('lef:') for p in problems) else 'PASS'} lef: supplies and OVERLAP outline")

    # Check the antenna areas, the obstructions and the notch
    obs, antennas = read_lef_details(options.lef, options.top)
    check_antennas(signals, antennas, problems)
    if options.def_file:
        if not options.tech_lef:
            problems.append("obs: no --tech-lef, so the used layers cannot be read from the DEF")
            print("FAIL obs: no technology LEF")
        else:
            die, units = read_die_polygon(options.def_file)
            routing, vias = read_tech(options.tech_lef)
            used = read_def_usage(options.def_file, routing, vias, read_macro_layers(options.macro_lef), units)
            if die is None or not used:
                problems.append(f"obs: no die or no routing read from {options.def_file}")
                print("FAIL obs: nothing read from the DEF")
            else:
                check_obstructions(obs, shapes, used, die, problems)

    # Compare the pin shapes with the routed DEF's
    if options.def_file:
        def_pins, units = read_def_pins(options.def_file)
        moved = []
        for name in sorted(set(shapes) | set(def_pins)):
            lef_shapes = {(shape[0],) + tuple(round(value * units) for value in shape[1:]) for shape in shapes.get(name, ())}
            if lef_shapes != def_pins.get(name, set()):
                moved.append(name)
        for name in moved[:20]:
            problems.append(f"def: the LEF pin {name} differs from the DEF's in layer, place or size")
        if len(moved) > 20:
            problems.append(f"def: {len(moved) - 20} more pins differ")
        print(f"{'FAIL' if moved else 'PASS'} def {options.def_file}: {len(def_pins)} pins against {len(shapes)}")

    # Compare the netlist's ports
    ports = read_verilog(options.verilog, options.top)
    if ports is None:
        problems.append(f"verilog: no module {options.top} in {options.verilog}")
        print("FAIL verilog: no module")
    else:
        compare(f"verilog {options.verilog}", signals, ports, problems)

    # Compare each timing model's pins
    for path in options.lib:
        liberty = read_liberty(path, options.top)
        if liberty is None:
            problems.append(f"liberty {path}: no cell {options.top}")
            print(f"FAIL liberty {path}: no cell")
            continue
        pins, pg_pins = liberty
        compare(f"liberty {path}", signals, pins, problems)
        if pg_pins != set(expected):
            problems.append(f"liberty {path}: supply pins {' '.join(sorted(pg_pins))}")

    # Check the scan arcs of the shift models
    for path in options.shift_lib:
        check_scan_arcs(path, signals, problems)

    # Compare each parasitics file's ports
    for path in options.spef:
        compare(f"spef {path}", signals, read_spef_ports(path), problems)

    # Check the capacitance factor of each corner's parasitics
    if options.spef_scale:
        scales = {}
        for entry in options.spef_scale:
            corner, path, factor = entry.split("=")
            scales[corner] = (path, float(factor))
        check_spef_scales(scales, problems)

    for problem in problems:
        print(f"views_check: {problem}")
    if problems:
        print(f"views_check: FAIL, {len(problems)} problems")
        return 1
    count = 2 + len(options.lib) + len(options.spef) + (1 if options.def_file else 0)
    print(f"views_check: PASS, {count} views agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
