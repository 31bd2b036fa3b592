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


def read_die_area(path):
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
                    return abs(x2 - x1) * abs(y2 - y1)
                twice = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
                return abs(twice) / 2
    return None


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

    # Compare each parasitics file's ports
    for path in options.spef:
        compare(f"spef {path}", signals, read_spef_ports(path), problems)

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
