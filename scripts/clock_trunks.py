#!/usr/bin/env python3
# Clock trunk report

import argparse
import math
import os
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

from layout_views import Unreadable, default_lefs

ROOTS = ("clk", "clk_reg", "ssr_clk")
TRUNK_LAYERS = ("Metal4", "Metal5")
# Wiring below the trunk layers counts as pin access where every point of it lies within this
# distance of one pin of the net: the via stack and a short jog on Metal1 to Metal3.
PIN_REACH_UM = 3.0
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|s?dl[hl]|sighold)")


def read_lef(paths):
    """Masters with their size, class and pins (direction and boxes), the layers of each via, and each
    layer's kind with its default width and spacing."""
    masters = {}
    via_layers = {}
    layer_kind = {}
    layer_default = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path}: LEF not found")
        macro = pin = via = layer = None
        in_layer = None
        for raw in Path(path).read_text().splitlines():
            words = raw.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "MACRO":
                macro = masters.setdefault(words[1], {"size": (0.0, 0.0), "class": "", "pins": {}})
            elif keyword == "VIA" and macro is None and len(words) >= 2:
                via = via_layers.setdefault(words[1], [])
            elif keyword == "LAYER" and len(words) == 2 and macro is None and via is None:
                in_layer = words[1]
            elif in_layer and keyword == "TYPE":
                layer_kind[in_layer] = words[1].upper()
            elif in_layer and keyword in ("WIDTH", "SPACING"):
                # The least spacing is the first SPACING, or the first entry of the spacing table
                default = layer_default.setdefault(in_layer, {})
                if keyword == "WIDTH" and len(words) == 2:
                    default.setdefault("width", float(words[1]))
                elif keyword == "WIDTH" and len(words) > 2:
                    default.setdefault("spacing", float(words[2]))
                elif keyword == "SPACING" and len(words) == 2:
                    default.setdefault("spacing", float(words[1]))
            elif macro is not None and pin is None and keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif macro is not None and pin is None and keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and keyword == "PIN":
                pin = {"name": words[1], "direction": "", "boxes": []}
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1].upper()
            elif keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                if via is not None:
                    via.append(layer)
            elif pin is not None and keyword in ("RECT", "POLYGON"):
                numbers = [float(value) for value in words[1:] if value != "MASK"]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                xs, ys = numbers[0::2], numbers[1::2]
                pin["boxes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword == "END" and len(words) == 2:
                if pin is not None and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif via is not None and via_layers.get(words[1]) is via:
                    via = None
                elif macro is not None and masters.get(words[1]) is macro:
                    macro = None
                elif in_layer == words[1]:
                    in_layer = None
    routing_vias = {}
    for name, layers in via_layers.items():
        metals = [layer for layer in layers if layer_kind.get(layer) == "ROUTING"]
        cuts = [layer for layer in layers if layer_kind.get(layer) == "CUT"]
        if len(metals) == 2:
            routing_vias[name] = (metals[0], cuts[0] if cuts else None, metals[1])
    return masters, routing_vias, layer_kind, layer_default


def read_ndr_rule(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: clock rule not found")
    text = Path(path).read_text()
    name = re.search(r"create_ndr\s.*-name\s+(\S+)", text)
    width = re.search(r"-width\s+\{([^}]*)\}", text)
    spacing = re.search(r"-spacing\s+\{([^}]*)\}", text)
    if not (name and width and spacing):
        raise Unreadable(f"{path}: no create_ndr with -name, -width and -spacing")

    def pairs(value):
        words = value.replace(":", " ").split()
        if not words or len(words) % 2:
            raise Unreadable(f"{path}: unpaired layer values '{value}'")
        return {layer: float(number) for layer, number in zip(words[0::2], words[1::2])}

    return name.group(1), pairs(width.group(1)), pairs(spacing.group(1))


def transform(x, y, orient, size):
    width, height = size
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def statements(text, section):
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return None
    return [" ".join(part.split()) for part in match.group(2).split(";") if part.strip()]


def read_def(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: DEF not found")
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    design = {"dbu": int(units.group(1)), "components": {}, "pins": {}, "nets": {}, "rules": {}, "vias": {}}
    sections = {name: statements(text, name) for name in ("COMPONENTS", "PINS", "NETS")}
    for name, found in sections.items():
        if found is None:
            raise Unreadable(f"{path}: no {name} section")

    for statement in statements(text, "VIAS") or []:
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        rects = re.findall(r"\+ RECT (\S+)", statement)
        name = statement.split()[1]
        design["vias"][name] = (layers.group(1), layers.group(2), layers.group(3)) if layers else tuple(rects)

    for statement in statements(text, "NONDEFAULTRULES") or []:
        tokens = statement.split()
        rule = design["rules"].setdefault(tokens[1], {})
        for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)(?: DIAGWIDTH \d+)?(?: SPACING (\d+))?", statement):
            rule[match.group(1)] = (int(match.group(2)), int(match.group(3)) if match.group(3) else None)

    for statement in sections["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise Unreadable(f"{path}: unparsed component '{statement[:80]}'")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        design["components"][match.group(1)] = (match.group(2), place and (int(place.group(1)), int(place.group(2)),
                                                                           place.group(3)))

    for statement in sections["PINS"]:
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise Unreadable(f"{path}: unparsed pin '{statement[:80]}'")
        boxes = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in
                 re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                            r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["pins"][match.group(1)] = (match.group(2), boxes, place and (int(place.group(1)), int(place.group(2)),
                                                                           place.group(3)))

    for statement in sections["NETS"]:
        tokens = statement.split()
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{path}: unparsed net '{statement[:80]}'")
        net = {"connections": [], "rule": None, "use": None, "wires": [], "vias": [], "routed": False}
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            net["connections"].append((tokens[index + 1], tokens[index + 2]))
            index = close + 1
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        net["rule"] = rule and rule.group(1)
        net["use"] = use and use.group(1)
        for routing in re.finditer(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?= \+ (?!MASK|RECT|VIRTUAL)|$)", statement):
            net["routed"] = True
            read_routing(routing.group(1), net, design["vias"], path, tokens[1])
        design["nets"][tokens[1]] = net
    return design


def read_routing(text, net, def_vias, path, name):
    for path_text in re.split(r" NEW ", " " + text + " "):
        tokens = path_text.split()
        if not tokens:
            continue
        layer = tokens[0]
        taper = False
        index = 1
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                taper = True
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                x = point[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                y = point[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
                if point is not None:
                    net["wires"].append((layer, point, (x, y), taper))
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                numbers = [int(value) for value in tokens[index + 1:index + 7] if value not in "()"]
                net["wires"].append((layer, (point[0] + numbers[0], point[1] + numbers[1]),
                                     (point[0] + numbers[2], point[1] + numbers[3]), "patch"))
                index += 7
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                point = (int(tokens[index + 2]), int(tokens[index + 3]))
                index = close + 1
            elif point is not None and re.match(r"^[A-Za-z]\w*$", token):
                net["vias"].append((token, point, layer))
                # The path goes on from the via's other metal
                layers = def_vias.get(token)
                if layers and len(layers) == 3:
                    layer = layers[2] if layers[0] == layer else layers[0]
                else:
                    layer = ("via", token, layer)
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                raise Unreadable(f"{path}: net {name}: unparsed routing token '{token}'")


def main():
    parser = argparse.ArgumentParser(description="Layers, widths and rule of the clock trunk nets in a routed DEF.")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--ndr", default="build/longlife/clock_ndr.tcl")
    parser.add_argument("--lef", action="append",
                        help="technology, cell and macro LEF files (default: the platform's, as the flow reads them)")
    parser.add_argument("--roots", nargs="+", default=list(ROOTS))
    parser.add_argument("--report", default="build/reports/clock_trunks.rpt")
    parser.add_argument("--spots", help="file for the failing pieces, one 'net layer x0 y0 x1 y1' line each, in um")
    args = parser.parse_args()
    lefs = args.lef or default_lefs()

    # Read the rule, the views and the layout
    try:
        print(f"clock_trunks: reading {args.ndr}")
        rule_name, rule_width, rule_spacing = read_ndr_rule(args.ndr)
        print(f"clock_trunks: reading {len(lefs)} LEF files")
        masters, lef_vias, layer_kind, layer_default = read_lef(lefs)
        print(f"clock_trunks: reading {args.def_file}")
        design = read_def(args.def_file)
    except (Unreadable, OSError, ValueError, IndexError, AttributeError) as error:
        print(f"clock_trunks: ERROR: {error}")
        print("clock_trunks: FAIL, the inputs could not be read")
        return 1
    dbu = design["dbu"]
    via_layers = dict(lef_vias)
    for name, layers in design["vias"].items():
        if len(layers) == 3:
            via_layers[name] = layers
    problems = []

    # Check the rule as the DEF defines it against the long-life rule
    defined = design["rules"].get(rule_name)
    if defined is None:
        problems.append(f"the DEF defines no rule {rule_name}")
    else:
        for layer in TRUNK_LAYERS:
            width, spacing = defined.get(layer, (None, None))
            want_width = round(rule_width.get(layer, math.inf) * dbu)
            want_spacing = round(rule_spacing.get(layer, math.inf) * dbu)
            if width is None or width < want_width or spacing is None or spacing < want_spacing:
                problems.append(f"rule {rule_name} on {layer}: width {width} spacing {spacing} dbu, "
                                f"needs {want_width} and {want_spacing}")
    print(f"clock_trunks: rule {rule_name} needs widths {rule_width} and spacings {rule_spacing} um")

    # Find where each pin of each net lies
    owner = {}
    for name, net in design["nets"].items():
        for component, pin in net["connections"]:
            owner[(component, pin)] = name
    port_of_net = defaultdict(list)
    for port, (net_name, _, _) in design["pins"].items():
        port_of_net[net_name].append(port)

    def pin_boxes(component, pin):
        if component == "PIN":
            _, boxes, place = design["pins"][pin]
            if not place:
                return []
            found = []
            for layer, x0, y0, x1, y1 in boxes:
                corners = [transform(x, y, place[2], (0, 0)) for x, y in ((x0, y0), (x1, y1))]
                xs = [place[0] + x for x, _ in corners]
                ys = [place[1] + y for _, y in corners]
                found.append((layer, min(xs), min(ys), max(xs), max(ys)))
            return found
        master_name, place = design["components"][component]
        master = masters[master_name]
        if not place or pin not in master["pins"]:
            return []
        found = []
        for layer, x0, y0, x1, y1 in master["pins"][pin]["boxes"]:
            corners = [transform(x, y, place[2], master["size"]) for x, y in ((x0, y0), (x1, y1))]
            xs = [place[0] + round(x * dbu) for x, _ in corners]
            ys = [place[1] + round(y * dbu) for _, y in corners]
            found.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return found

    # Walk each tree from its port through buffers and gates
    unknown = sorted({master for master, _ in design["components"].values() if master not in masters})
    if unknown:
        problems.append(f"masters not in the LEF files: {unknown[:5]}")
    trunks = []
    seen = set()
    sinks_total = 0
    for root in args.roots:
        if root not in design["pins"]:
            problems.append(f"no port {root}")
            continue
        start = design["pins"][root][0]
        queue = deque([(start, 0)])
        while queue:
            net_name, depth = queue.popleft()
            if net_name in seen or net_name not in design["nets"]:
                continue
            seen.add(net_name)
            net = design["nets"][net_name]
            tree_loads = []
            sinks = 0
            driver = None
            for component, pin in net["connections"]:
                if component == "PIN":
                    continue
                master_name, _ = design["components"].get(component, (None, None))
                master = masters.get(master_name)
                if master is None:
                    continue
                direction = master["pins"].get(pin, {}).get("direction", "")
                if direction == "OUTPUT":
                    driver = f"{component}/{pin}"
                    continue
                if master["class"].startswith("BLOCK") or SEQUENTIAL.match(master_name):
                    sinks += 1
                    continue
                outputs = [owner.get((component, name)) for name, entry in master["pins"].items()
                           if entry["direction"] == "OUTPUT" and owner.get((component, name))]
                if outputs:
                    tree_loads.append((component, outputs))
            sinks_total += sinks
            if not tree_loads:
                continue
            trunks.append((root, depth, net_name, driver or f"port {root}", len(tree_loads), sinks))
            for _, outputs in tree_loads:
                for output in outputs:
                    queue.append((output, depth + 1))
    if not trunks and not problems:
        problems.append("no trunk net found")
    print(f"clock_trunks: {len(trunks)} trunk nets from {', '.join(args.roots)}; {len(seen)} clock nets in all")

    # Judge each trunk net's wiring
    reach = PIN_REACH_UM * dbu
    layer_order = list(layer_kind)

    def um(value):
        return value / dbu

    def at(point):
        return f"({um(point[0]):.2f}, {um(point[1]):.2f})"

    def default_of(layer):
        return layer_default.get(layer, {}).get("width"), layer_default.get(layer, {}).get("spacing")

    results = []
    failed_nets = 0
    for root, depth, net_name, driver, loads, sinks in trunks:
        net = design["nets"][net_name]
        pins = []
        for component, pin in net["connections"]:
            label = f"port {pin}" if component == "PIN" else f"{component}/{pin}"
            pins.extend((label, box) for box in pin_boxes(component, pin))
        for port in port_of_net.get(net_name, []):
            pins.extend((f"port {port}", box) for box in pin_boxes("PIN", port))

        def near_one_pin(points):
            for label, (_, x0, y0, x1, y1) in pins:
                if all(math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1)) <= reach for x, y in points):
                    return label
            return None

        # A default-width piece that lies wholly inside a rule-width wire of the net on its layer is drawn
        # at rule width: the router leaves such stubs where a wide wire meets a via.
        def drawn(layer, a, b, width):
            half = width * dbu / 2
            return (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)

        wide = defaultdict(list)
        for layer, a, b, kind in net["wires"]:
            if layer in TRUNK_LAYERS and kind is False and layer in rule_width:
                wide[layer].append(drawn(layer, a, b, rule_width[layer]))

        def covered(layer, a, b):
            width = default_of(layer)[0]
            if width is None:
                return False
            x0, y0, x1, y1 = drawn(layer, a, b, width)
            return any(x0 >= u0 - 1 and y0 >= v0 - 1 and x1 <= u1 + 1 and y1 <= v1 + 1 for u0, v0, u1, v1 in wide[layer])

        length = defaultdict(float)
        tapered = defaultdict(float)
        faults = []
        spots = []
        pieces = []
        access_vias = 0
        for layer, a, b, kind in net["wires"]:
            if isinstance(layer, tuple):
                faults.append(f"unknown via {layer[1]}")
                continue
            span = (abs(b[0] - a[0]) + abs(b[1] - a[1])) / dbu if kind != "patch" else 0.0
            length[layer] += span
            if kind is True:
                tapered[layer] += span
            if layer in TRUNK_LAYERS:
                if kind is True and not near_one_pin((a, b)) and not covered(layer, a, b):
                    faults.append(f"{layer} at default width (TAPER) at {a[0] / dbu:.2f},{a[1] / dbu:.2f}")
                    spots.append((layer, a, b))
                continue
            if layer_kind.get(layer) != "ROUTING":
                faults.append(f"wire on unknown layer {layer}")
            elif layer_kind and layer_order.index(layer) > layer_order.index(TRUNK_LAYERS[-1]):
                faults.append(f"{layer} wire at {a[0] / dbu:.2f},{a[1] / dbu:.2f}")
            elif pin := near_one_pin((a, b)):
                if span:
                    pieces.append((layer, span, a, b, pin))
            else:
                faults.append(f"{layer} wire of {span:.2f} um away from the pins at {a[0] / dbu:.2f},{a[1] / dbu:.2f}")
                spots.append((layer, a, b))
        for via, point, _ in net["vias"]:
            layers = via_layers.get(via)
            if layers is None:
                faults.append(f"unknown via {via}")
                continue
            if layers[2] in TRUNK_LAYERS and layers[0] in TRUNK_LAYERS:
                continue
            upper = layer_order.index(layers[2]) if layers[2] in layer_kind else math.inf
            if upper > layer_order.index(TRUNK_LAYERS[-1]):
                faults.append(f"via {via} above {TRUNK_LAYERS[-1]} at {point[0] / dbu:.2f},{point[1] / dbu:.2f}")
            elif not near_one_pin((point,)):
                faults.append(f"via {via} away from the pins at {point[0] / dbu:.2f},{point[1] / dbu:.2f}")
                spots.append((layers[0], point, point))
            else:
                access_vias += 1
        if net["rule"] != rule_name:
            faults.insert(0, f"carries rule {net['rule'] or 'none'}, not {rule_name}")
        if not net["routed"] or not net["wires"] and not net["vias"]:
            faults.insert(0, "not routed")
        if faults:
            failed_nets += 1

        # Width and spacing of each layer, from the net's rule where it has one
        layers = []
        for layer in sorted(length, key=lambda name: layer_order.index(name) if name in layer_kind else 99):
            width, spacing = default_of(layer)
            source = "default"
            if net["rule"] and net["rule"] in design["rules"] and layer in design["rules"][net["rule"]]:
                rule_width_dbu, rule_spacing_dbu = design["rules"][net["rule"]][layer]
                width = um(rule_width_dbu)
                if rule_spacing_dbu:
                    spacing = um(rule_spacing_dbu)
                    source = net["rule"]
                else:
                    source = f"{net['rule']} width, default spacing"
            layers.append((layer, length[layer], tapered[layer], width, spacing, source))
        access = sum(piece[1] for piece in pieces)
        beyond = sum(span for layer, span in length.items() if layer not in TRUNK_LAYERS) - access
        results.append({"root": root, "depth": depth, "net": net_name, "driver": driver, "loads": loads,
                        "sinks": sinks, "rule": net["rule"], "layers": layers, "pieces": pieces,
                        "access": access, "access_vias": access_vias, "beyond": beyond, "faults": faults,
                        "spots": spots})

    # Sum up by layer and by root
    by_layer = defaultdict(lambda: defaultdict(float))
    for result in results:
        for layer, total, taper, _, _, _ in result["layers"]:
            entry = by_layer[layer]
            entry["nets"] += 1
            entry["length"] += total
            entry["taper"] += taper
        for layer, span, _, _, _ in result["pieces"]:
            by_layer[layer]["access"] += span
    by_root = defaultdict(lambda: defaultdict(float))
    for result in results:
        entry = by_root[result["root"]]
        entry["nets"] += 1
        entry["failed"] += bool(result["faults"])
        entry["length"] += sum(total for _, total, _, _, _, _ in result["layers"])

    if problems:
        verdict = f"FAIL, {len(problems)} input or rule errors"
    elif failed_nets:
        verdict = (f"FAIL, {failed_nets} of {len(trunks)} trunk nets off {'/'.join(TRUNK_LAYERS)} "
                   f"or off rule {rule_name}")
    else:
        verdict = f"PASS, {len(trunks)} trunk nets on {'/'.join(TRUNK_LAYERS)} with rule {rule_name}"

    # Write the report: rules, sums, the worst nets, then every net
    rule_text = ", ".join(f"{layer} width {rule_width.get(layer)} spacing {rule_spacing.get(layer)} um"
                          for layer in TRUNK_LAYERS)
    defined_text = ", ".join(f"{layer} {um(width):.2f}" + (f"/{um(spacing):.2f}" if spacing else "")
                             for layer, (width, spacing) in (defined or {}).items())
    default_text = ", ".join(f"{layer} {values.get('width', 0):.2f}/{values.get('spacing', 0):.2f}"
                             for layer, values in layer_default.items() if layer_kind.get(layer) == "ROUTING")
    lines = [f"design {args.def_file}",
             f"rule {rule_name} (long-life clock rule, {args.ndr}): {rule_text}",
             f"rule {rule_name} as the DEF defines it, width/spacing um: {defined_text or 'not defined'}",
             f"default width/spacing um (LEF): {default_text}",
             f"pin access: wiring below {TRUNK_LAYERS[0]} within {PIN_REACH_UM} um of one pin of the net",
             f"trunk nets: {len(trunks)} from {', '.join(args.roots)}, each from its driver to the inputs of "
             f"the next buffers or gates; {len(seen)} clock nets in all",
             "",
             "by layer",
             f"{'layer':10} {'nets':>5} {'length um':>10} {'default width um':>17} {'pin access um':>14}"]
    for layer in sorted(by_layer, key=lambda name: layer_order.index(name) if name in layer_kind else 99):
        entry = by_layer[layer]
        lines.append(f"{layer:10} {int(entry['nets']):>5} {entry['length']:>10.1f} {entry['taper']:>17.1f} "
                     f"{entry['access']:>14.1f}")
    lines += ["",
              "by root",
              f"{'root':10} {'nets':>5} {'failed':>6} {'length um':>10}"]
    for root in args.roots:
        entry = by_root.get(root, {})
        lines.append(f"{root:10} {int(entry.get('nets', 0)):>5} {int(entry.get('failed', 0)):>6} "
                     f"{entry.get('length', 0.0):>10.1f}")
    failing = sorted((result for result in results if result["faults"]), key=lambda result: -result["beyond"])
    lines += ["",
              f"failed nets, most wiring beyond pin access first ({len(failing)})",
              f"{'root':8} {'net':36} {'beyond um':>9}  first fault"]
    for result in failing:
        lines.append(f"{result['root']:8} {result['net']:36} {result['beyond']:>9.2f}  {result['faults'][0]}"
                     + (f"; and {len(result['faults']) - 1} more" if len(result["faults"]) > 1 else ""))
    lines += ["", "nets"]
    for result in results:
        state = "FAIL" if result["faults"] else "ok"
        lines += ["",
                  f"{result['root']:8} {result['depth']:>2} {result['net']}  driver {result['driver']}, "
                  f"{result['loads']} tree loads, {result['sinks']} sinks, rule {result['rule'] or 'none'}  {state}"]
        for layer, total, taper, width, spacing, source in result["layers"]:
            width_text = f"{width:.2f}" if width else "?"
            spacing_text = f"{spacing:.2f}" if spacing else "?"
            lines.append(f"    {layer:10} {total:>9.2f} um  width {width_text} spacing {spacing_text} ({source})"
                         + (f", {taper:.2f} um at default width (TAPER)" if taper else ""))
        for layer, span, a, b, pin in result["pieces"]:
            lines.append(f"    pin access {layer} {span:.2f} um {at(a)}-{at(b)} at {pin}")
        if result["access_vias"]:
            lines.append(f"    pin access {result['access_vias']} vias below {TRUNK_LAYERS[0]}")
        for fault in result["faults"]:
            lines.append(f"    fault: {fault}")
    lines.append("")
    for problem in problems:
        lines.append(f"error: {problem}")
    lines.append(f"verdict: {verdict}")
    if args.spots:
        with open(args.spots, "w") as spots:
            for result in results:
                for layer, a, b in result["spots"]:
                    spots.write(f"{result['net']} {layer} {a[0] / dbu:.3f} {a[1] / dbu:.3f} {b[0] / dbu:.3f} {b[1] / dbu:.3f}\n")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    head = [line for line in lines if line][:40]
    for line in head:
        print(f"clock_trunks: {line}")
    print(f"clock_trunks: ... {len(lines)} lines in the report, {report}")

    # Verdict
    print(f"clock_trunks: {verdict}")
    return 1 if problems or failed_nets else 0


if __name__ == "__main__":
    sys.exit(main())
