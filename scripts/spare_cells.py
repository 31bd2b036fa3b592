#!/usr/bin/env python3
# Spare cells and revision pairs

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from clock_gating import NetlistError, read_instances
from l_utilization import read_def_components, read_lef_masters
from layout_views import Unreadable

SPARE = re.compile(r"spare_g(\d+)_(\w+)$")
TIE = re.compile(r"tie\d+$")
TIE_MASTER = "sg13g2_tielo"
TIE_OUTPUT = "L_LO"
TIE_FANOUT = 8
TIE_OUTPUTS = ("L_LO", "L_HI")
PAIR = re.compile(r"regs\.revision\.g_bit\[(\d+)\]\.tie_(high|low)$")
PAIR_SIDES = {"high": ("sg13g2_tiehi", "L_HI"), "low": ("sg13g2_tielo", "L_LO")}
BITS = 8
CLOCK_PINS = ("CLK", "GATE_N", "A_CLK", "B_CLK")
CLOCK_DRIVER = "GCLK"
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)_\w+$")
KINDS_HEADER = ["kind", "master"]
MANIFEST_HEADER = ["group", "kind", "name", "master", "x", "y", "orient"]
USED_HEADER = ["name", "master", "reason"]
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
POWER_UNITS = {"fW": 1e-9, "pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}
SHOWN = 20


class Report:
    def __init__(self):
        self.lines = []
        self.problems = Counter()

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def fail(self, check, text):
        self.problems[check] += 1
        if self.problems[check] <= SHOWN:
            self.say(f"FAIL {check}: {text}")
        elif self.problems[check] == SHOWN + 1:
            self.say(f"FAIL {check}: more problems of this check, counted below but not listed")

    def finish(self, path):
        total = sum(self.problems.values())
        if total:
            self.say("")
            self.say("Problems by check")
            for check, count in sorted(self.problems.items()):
                self.say(f"{count:6d}  {check}")
        verdict = f"spare cells: FAIL ({total} problems)" if total else "spare cells: PASS"
        if path:
            try:
                Path(path).parent.mkdir(parents=True, exist_ok=True)
                Path(path).write_text("\n".join(self.lines + [verdict]) + "\n")
            except OSError as error:
                print(f"FAIL report: {path} could not be written: {error}")
                total += 1
                verdict = f"spare cells: FAIL ({total} problems)"
        print(verdict)
        return 1 if total else 0


def listing(items):
    items = list(items)
    return ", ".join(items[:-1]) + " and " + items[-1] if len(items) > 1 else "".join(items)


def read_table(path, header, what):
    """Line number and fields of each row of a tab-separated table after its header."""
    if not Path(path).is_file():
        raise Unreadable(f"{path}: {what} not found")
    seen_header = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if not seen_header:
            if fields != header:
                raise Unreadable(f"{path}:{number}: expected the header '{chr(9).join(header)}'")
            seen_header = True
            continue
        yield number, line, fields


def read_kinds(path):
    kinds = {}
    for number, _, fields in read_table(path, KINDS_HEADER, "kinds table"):
        if len(fields) != 2 or not re.fullmatch(r"[a-z]\w*", fields[0]) or not re.fullmatch(r"\w+", fields[1]):
            raise Unreadable(f"{path}:{number}: expected a kind and a master, parted by one tab")
        if fields[0] in kinds:
            raise Unreadable(f"{path}:{number}: kind {fields[0]} listed twice")
        if fields[0] == "tie" or TIE.fullmatch(fields[0]):
            raise Unreadable(f"{path}:{number}: kind {fields[0]} takes the tie cells' name")
        kinds[fields[0]] = fields[1]
    if not kinds:
        raise Unreadable(f"{path}: no kind listed")
    return kinds


def read_manifest(path):
    rows = []
    for number, line, fields in read_table(path, MANIFEST_HEADER, "manifest"):
        if len(fields) != len(MANIFEST_HEADER):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, {len(MANIFEST_HEADER)} expected")
        group, kind, name, master, x, y, orient = fields
        number_match = re.fullmatch(r"g?(\d+)", group)
        if orient not in ORIENTS:
            raise Unreadable(f"{path}:{number}: orientation {orient} is not one that DEF writes ({' '.join(ORIENTS)})")
        if not number_match or not re.fullmatch(r"-?\d+(\.\d+)?", x) or not re.fullmatch(r"-?\d+(\.\d+)?", y) \
                or not name or not master or not kind:
            raise Unreadable(f"{path}:{number}: could not read '{line[:80]}'")
        rows.append({"group": int(number_match.group(1)), "kind": kind, "name": name, "master": master,
                     "x": float(x), "y": float(y), "orient": orient, "line": number})
    if not rows:
        raise Unreadable(f"{path}: lists no spare cell")
    return rows


def read_used(path):
    rows = []
    for number, _, fields in read_table(path, USED_HEADER, "table of used spares"):
        if len(fields) != len(USED_HEADER) or not all(fields):
            raise Unreadable(f"{path}:{number}: expected a name, a master and a reason, parted by one tab each")
        if any(row["name"] == fields[0] for row in rows):
            raise Unreadable(f"{path}:{number}: {fields[0]} listed twice")
        rows.append({"name": fields[0], "master": fields[1], "reason": fields[2], "line": number})
    return rows


def read_liberty(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: Liberty not found")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), Path(path).read_text(), flags=re.S)
    unit = re.search(r'^\s*leakage_power_unit\s*:\s*"?\s*(\d+(?:\.\d*)?)\s*([a-zA-Z]+)\s*"?\s*;', text, re.M)
    if not unit or unit.group(2) not in POWER_UNITS:
        raise Unreadable(f"{path}: no leakage_power_unit that could be read")
    scale = float(unit.group(1)) * POWER_UNITS[unit.group(2)]
    cells = {}
    cell = pin = None
    depth = 0
    for number, line in enumerate(text.splitlines(), 1):
        if depth == 1 and (match := re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', line)):
            cell = cells.setdefault(match.group(1), {"leakage": None, "inputs": [], "outputs": []})
        elif depth == 2 and cell and (match := re.match(r"\s*cell_leakage_power\s*:\s*([^;]+);", line)):
            try:
                cell["leakage"] = float(match.group(1).strip().strip('"')) * scale
            except ValueError:
                raise Unreadable(f"{path}:{number}: could not read '{line.strip()}'")
        elif depth == 2 and cell and (match := re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', line)):
            pin = match.group(1)
        elif depth == 3 and cell and pin and (match := re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)):
            if match.group(1) in ("input", "output"):
                cell[match.group(1) + "s"].append(pin)
        depth += line.count("{") - line.count("}")
        if depth < 3:
            pin = None
        if depth < 2:
            cell = None
    if depth != 0:
        raise Unreadable(f"{path}: braces do not balance")
    if not cells:
        raise Unreadable(f"{path}: no cell")
    return {"unit": unit.group(1) + unit.group(2), "cells": cells}


def read_rows(text, path, dbu):
    rows = defaultdict(list)
    for line in re.findall(r"^ROW\b[^;]*;", text, re.M):
        words = line.split()
        match = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (-?\d+) (-?\d+) ;",
                             " ".join(words))
        if not match:
            raise Unreadable(f"{path}: unparsed row '{' '.join(words)[:80]}'")
        x, y, columns, lines, step_x, step_y = (int(value) for value in match.groups())
        if columns > 1 and step_x <= 0 or lines > 1 and step_y <= 0 or lines > 1 and columns > 1:
            raise Unreadable(f"{path}: row '{' '.join(words)[:80]}' is not one line of sites")
        if columns == 1 and step_x <= 0:
            raise Unreadable(f"{path}: row '{' '.join(words)[:80]}' gives no site width")
        for line_index in range(lines):
            rows[round((y + line_index * step_y) / dbu, 3)].append((x / dbu, (x + columns * step_x) / dbu))
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    return rows


def read_def_nets(text, path):
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no NETS section")
    nets = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+)\s*(.*?)\s*(\+ .*)?$", statement, re.S)
        if not match or not re.fullmatch(r"(\(\s*\S+\s+\S+\s*\)\s*)*", match.group(2)):
            raise Unreadable(f"{path}: unparsed net '{' '.join(statement.split())[:80]}'")
        use = re.search(r"\+ USE (\w+)", match.group(3) or "")
        connections = [(instance.replace("\\", ""), pin.replace("\\", ""))
                       for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        nets[match.group(1).replace("\\", "")] = (use.group(1) if use else "", connections)
    if int(section.group(1)) != len(nets):
        raise Unreadable(f"{path}: NETS declares {section.group(1)}, {len(nets)} read")
    return nets


def read_layout(path):
    components = read_def_components(path, details=True)
    text = Path(path).read_text()
    dbu = int(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    return {"components": components, "rows": read_rows(text, path, dbu), "nets": read_def_nets(text, path)}


def placed_halo(halo, orient):
    left, bottom, right, top = halo
    return {"N": (left, bottom, right, top), "FS": (left, top, right, bottom),
            "S": (right, top, left, bottom), "FN": (right, bottom, left, top)}.get(orient)


def box_of(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre_distance(placed, masters, first, second):
    # Manhattan distance between two placed cells' centres, in um
    centres = []
    for name in (first, second):
        component = placed.get(name)
        if not component or component["location"] is None or component["master"] not in masters:
            return None
        box = box_of(component["location"], masters[component["master"]]["size"])
        centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return abs(centres[0][0] - centres[1][0]) + abs(centres[0][1] - centres[1][1])


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 \
        and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def in_rows(rows, box):
    return any(start - 1e-6 <= box[0] and box[2] <= end + 1e-6 for start, end in rows.get(round(box[1], 3), ()))


def nearest(points, centres):
    xs = [x for x, _, _ in centres] + [x for x, _, _ in points]
    ys = [y for _, y, _ in centres] + [y for _, y, _ in points]
    step = max(1.0, math.sqrt(max(1.0, (max(xs) - min(xs)) * (max(ys) - min(ys))) / len(centres)))
    buckets = defaultdict(list)
    for x, y, group in centres:
        buckets[(int(x // step), int(y // step))].append((x, y, group))
    low_x = min(key[0] for key in buckets)
    high_x = max(key[0] for key in buckets)
    low_y = min(key[1] for key in buckets)
    high_y = max(key[1] for key in buckets)
    found = []
    for x, y, item in points:
        column, line = int(x // step), int(y // step)
        reach = max(abs(column - low_x), abs(column - high_x), abs(line - low_y), abs(line - high_y))
        best = (math.inf, None)

        # Search rings of buckets outward until no nearer centre can remain
        for ring in range(reach + 1):
            for key_x in range(column - ring, column + ring + 1):
                steps = (-ring, ring) if abs(key_x - column) < ring else range(-ring, ring + 1)
                for offset in steps:
                    for centre_x, centre_y, group in buckets.get((key_x, line + offset), ()):
                        distance = abs(x - centre_x) + abs(y - centre_y)
                        if distance < best[0]:
                            best = (distance, group)
            if best[0] <= ring * step:
                break
        found.append((best[0], best[1], item))
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups and revision pairs of a routed block.")
    parser.add_argument("--def", dest="def_file", help="routed DEF")
    parser.add_argument("--netlist", help="routed flat Verilog netlist")
    parser.add_argument("--top", default="ondes_plx")
    parser.add_argument("--manifest", help="spare cells and ties as the flow created them")
    parser.add_argument("--kinds", help="kinds of a complete group and their masters")
    parser.add_argument("--lef", action="append", help="cell and SRAM LEF files, for the sizes")
    parser.add_argument("--liberty", help="typical-corner Liberty, for the leakage")
    parser.add_argument("--revision", help="expected revision value, such as 0x01")
    parser.add_argument("--max-distance", help="largest distance from a logic cell to a complete group (um)")
    parser.add_argument("--used", help="spare cells that a metal-only change put to use: name, master and reason")
    parser.add_argument("--report")
    args = parser.parse_args()
    report = Report()

    # Check the options
    for option, value in (("--def", args.def_file), ("--netlist", args.netlist), ("--manifest", args.manifest),
                          ("--kinds", args.kinds), ("--lef", args.lef), ("--liberty", args.liberty),
                          ("--revision", args.revision), ("--max-distance", args.max_distance)):
        if not value:
            report.fail("options", f"{option} not given")
    expected = max_distance = None
    try:
        expected = int(args.revision, 0) if args.revision else None
        if expected is not None and not 0 <= expected < 1 << BITS:
            raise ValueError
    except ValueError:
        report.fail("options", f"--revision {args.revision} is not a value of {BITS} bits")
        expected = None
    try:
        max_distance = float(args.max_distance) if args.max_distance else None
    except ValueError:
        report.fail("options", f"--max-distance {args.max_distance} is not a number")
    if report.problems:
        return report.finish(args.report)

    # Read the inputs
    inputs = {}
    for label, path, reader in (("kinds table", args.kinds, read_kinds),
                                ("manifest", args.manifest, read_manifest),
                                ("LEF", args.lef, read_lef_masters),
                                ("Liberty", args.liberty, read_liberty),
                                ("DEF", args.def_file, read_layout),
                                ("netlist", args.netlist, lambda path: read_instances(path, args.top)),
                                ("used spares", args.used, read_used)):
        if label == "used spares" and not args.used:
            continue
        print(f"spare cells: reading {label} {' '.join(path) if isinstance(path, list) else path}")
        try:
            inputs[label] = reader(path)
        except (Unreadable, NetlistError, OSError, ValueError) as error:
            report.fail("inputs", f"{label} could not be read: {error}")
    if any(label not in inputs for label in ("kinds table", "LEF", "Liberty", "DEF", "netlist")) \
            or args.used and "used spares" not in inputs:
        return report.finish(args.report)
    kinds = inputs["kinds table"]
    manifest = inputs.get("manifest")
    masters = inputs["LEF"]
    liberty = inputs["Liberty"]["cells"]
    layout = inputs["DEF"]
    def_nets = layout["nets"]
    report.say(f"Spare cells and revision pairs of {args.def_file} and {args.netlist}")
    report.say("")

    # Index the placement and the connectivity
    placed = {}
    for name, master, location, status, halo in layout["components"]:
        name = name.replace("\\", "")
        if name in placed:
            report.fail("inputs", f"{name} appears twice in the DEF")
        placed[name] = {"master": master, "location": location, "status": status, "halo": halo}
    cells = {}
    for master, name, pins in inputs["netlist"]:
        if name in cells:
            report.fail("inputs", f"{name} appears twice in the netlist")
        cells[name] = (master, pins)
    net_pins = defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if net:
                net_pins[net].append((name, pin))
    unknown = sorted({component["master"] for component in placed.values() if component["master"] not in masters})
    for master in unknown:
        report.fail("inputs", f"master {master} of the DEF is not in the LEF files")

    # Sort the spare cells into groups and kinds
    def_spares = {name for name in placed if name.startswith("spare_")}
    netlist_spares = {name for name in cells if name.startswith("spare_")}
    listed = {}
    for row in manifest or ():
        if row["name"] in listed:
            report.fail("groups", f"{row['name']} is listed twice in the manifest (lines {listed[row['name']]['line']} "
                                  f"and {row['line']})")
        listed[row["name"]] = row
    spares = {}
    for name in sorted(def_spares | netlist_spares | set(listed)):
        match = SPARE.match(name)
        if match and (match.group(2) in kinds or TIE.fullmatch(match.group(2))):
            spares[name] = (match.group(1), match.group(2) if match.group(2) in kinds else "tie")
        else:
            report.fail("names", f"{name} is neither spare_g<NNN>_<kind> with a kind of {args.kinds} "
                                 f"nor spare_g<NNN>_tie<K>")
    if not def_spares:
        report.fail("groups", f"no spare cell in {args.def_file}")
    if not netlist_spares:
        report.fail("groups", f"no spare cell in {args.netlist}")

    # Compare the manifest with the kinds table
    for row in manifest or ():
        if row["name"] not in spares:
            continue
        group, kind = spares[row["name"]]
        if row["group"] != int(group) or row["kind"] != kind:
            report.fail("manifest", f"{row['name']}: line {row['line']} gives group {row['group']} and kind "
                                    f"{row['kind']}, the name group g{group} and kind {kind}")
        wanted = TIE_MASTER if kind == "tie" else kinds[kind]
        if row["master"] != wanted:
            report.fail("manifest", f"{row['name']}: master {row['master']} in the manifest, {wanted} in {args.kinds}")

    # Cross-check the cells, their masters and their places
    for name, (group, kind) in spares.items():
        holders = [label for label, held in (("DEF", name in placed), ("netlist", name in cells)) if held]
        if not holders:
            report.fail("presence", f"{name} is in the manifest but gone from the DEF and the netlist")
        elif holders == ["DEF"]:
            report.fail("presence", f"{name} is in the DEF but not the netlist")
        elif holders == ["netlist"]:
            report.fail("presence", f"{name} is in the netlist but not the DEF")
        if manifest is not None and holders and name not in listed:
            report.fail("presence", f"{name} is in the {listing(holders)} but not the manifest")
        wanted = listed[name]["master"] if name in listed else TIE_MASTER if kind == "tie" else kinds[kind]
        for label, master in (("DEF", placed[name]["master"] if name in placed else None),
                              ("netlist", cells[name][0] if name in cells else None)):
            if master and master != wanted:
                report.fail("resized", f"{name} is {master} in the {label}, {wanted} in the "
                                       f"{'manifest' if name in listed else 'kinds table'}")
        if name in placed and placed[name]["location"] is None:
            report.fail("placement", f"{name} is not placed in the DEF")
        elif name in placed and name in listed:
            x, y, orient = placed[name]["location"]
            row = listed[name]
            if round(x * 100) != round(row["x"] * 100) or round(y * 100) != round(row["y"] * 100) \
                    or orient != row["orient"]:
                report.fail("moved", f"{name} is at ({x:.2f}, {y:.2f}) {orient} in the DEF, "
                                     f"({row['x']:.2f}, {row['y']:.2f}) {row['orient']} in the manifest")

    # Check the listed spares
    used = {}
    for row in inputs.get("used spares", ()):
        name = row["name"]
        if name not in spares or name not in listed:
            report.fail("used", f"{name} is listed as used but is not a spare cell of the manifest")
        elif spares[name][1] == "tie":
            report.fail("used", f"{name} is listed as used but is a tie")
        else:
            if row["master"] != listed[name]["master"]:
                report.fail("used", f"{name} is listed as used with {row['master']}, "
                                    f"the manifest gives {listed[name]['master']}")
            used[name] = row
    spent = sorted({spares[name][0] for name in used})

    # Check that each group holds every kind once
    sources = {"DEF": Counter(), "netlist": Counter()}
    if manifest is not None:
        sources["manifest"] = Counter()
    for name, _, _, _, _ in layout["components"]:
        if name.replace("\\", "") in spares:
            sources["DEF"][spares[name.replace("\\", "")]] += 1
    for _, name, _ in inputs["netlist"]:
        if name in spares:
            sources["netlist"][spares[name]] += 1
    for row in manifest or ():
        if row["name"] in spares:
            sources["manifest"][spares[row["name"]]] += 1
    members = defaultdict(list)
    for name, (group, kind) in spares.items():
        members[group].append(name)
    complete = []
    for group in sorted(members):
        whole = all(name in placed and placed[name]["location"] is not None for name in members[group])
        for kind in kinds:
            lacking = [label for label, counts in sources.items() if counts[(group, kind)] == 0]
            doubled = [label for label, counts in sources.items() if counts[(group, kind)] > 1]
            if lacking:
                report.fail("groups", f"group g{group} lacks {kind} (spare_g{group}_{kind}) in the "
                                      f"{listing(lacking)}")
            if doubled:
                report.fail("groups", f"group g{group} holds {kind} more than once in the {listing(doubled)}")
            whole = whole and not lacking and not doubled
        if whole and group not in spent:
            complete.append(group)

    # Count the spare cells of the DEF by kind
    report.say(f"{'kind':12s} {'master':20s} {'manifest':>8s} {'DEF':>6s} {'netlist':>8s}")
    by_kind = {label: Counter(kind for (_, kind), count in counts.items() for _ in range(count))
               for label, counts in sources.items()}
    for kind, master in list(kinds.items()) + [("tie", TIE_MASTER)]:
        listed_count = f"{by_kind['manifest'][kind]:8d}" if manifest is not None else f"{'-':>8s}"
        report.say(f"{kind:12s} {master:20s} {listed_count} {by_kind['DEF'][kind]:6d} {by_kind['netlist'][kind]:8d}")
    spare_count = sum(count for kind, count in by_kind["DEF"].items() if kind != "tie")
    report.say(f"spare cells {spare_count}, ties {by_kind['DEF']['tie']}, in all {spare_count + by_kind['DEF']['tie']} "
               f"in the DEF")
    report.say(f"groups {len(members)}, complete {len(complete)}")

    # Sum the area and the leakage of the spare cells in the DEF
    area = Counter()
    leakage = Counter()
    for name in sorted(def_spares & set(spares)):
        master = placed[name]["master"]
        part = "ties" if spares[name][1] == "tie" else "cells"
        if master in masters:
            width, height = masters[master]["size"]
            area[part] += width * height
        leakage_value = liberty.get(master, {}).get("leakage")
        if leakage_value is None:
            report.fail("inputs", f"{master} of {name} has no cell_leakage_power in {args.liberty}")
        else:
            leakage[part] += leakage_value
    report.say(f"area {area['cells'] + area['ties']:.1f} um2 with the ties, {area['cells']:.1f} um2 without")
    report.say(f"leakage at the typical corner {leakage['cells'] + leakage['ties']:.4f} uW with the ties, "
               f"{leakage['cells']:.4f} uW without (leakage_power_unit {inputs['Liberty']['unit']})")

    # List the spares in use
    if args.used:
        report.say("")
        report.say(f"Spare cells in use, as listed in {args.used}")
        for name, row in sorted(used.items()):
            location = placed.get(name, {}).get("location")
            place = f"at ({location[0]:.2f}, {location[1]:.2f}) {location[2]}" if location else "not placed"
            nets = ", ".join(f"{pin} {net or 'open'}" for pin, net in cells.get(name, ("", {}))[1].items())
            report.say(f"  {name} {row['master']}, group g{spares[name][0]} {place}: {nets or 'no pin connected'}")
            report.say(f"    {row['reason']}")
            for pin in liberty.get(cells.get(name, ("", {}))[0], {}).get("outputs", ()):
                net = cells[name][1].get(pin)
                for other, other_pin in net_pins.get(net, ()) if net else ():
                    if (other, other_pin) == (name, pin):
                        continue
                    distance = centre_distance(placed, masters, name, other)
                    report.say(f"    drives {other}/{other_pin} on {net}"
                               + (f", {distance:.1f} um away" if distance is not None else ", not placed"))
        if not used:
            report.say("  none")
        report.say(f"groups no longer complete: {', '.join(f'g{group}' for group in spent) or 'none'}")
        report.say(f"complete groups left: {len(complete)} of {len(members)}")

    # Build the keep-out box of each SRAM from its halo, turned to the placed orientation
    report.say("")
    report.say("SRAM keep-out boxes (halo as written, left bottom right top; then as placed)")
    keepouts = []
    for name, component in sorted(placed.items()):
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("BLOCK"):
            continue
        if component["location"] is None:
            report.fail("halos", f"{name} is not placed")
            continue
        x0, y0, x1, y1 = box_of(component["location"], master["size"])
        orient = component["location"][2]
        halo = component["halo"] or (0.0, 0.0, 0.0, 0.0)
        turned = placed_halo(halo, orient)
        if turned is None:
            report.fail("halos", f"{name}: no halo transform for orientation {orient}")
            continue
        left, bottom, right, top = turned
        keepouts.append((name, (x0 - left, y0 - bottom, x1 + right, y1 + top)))
        written = " ".join(f"{value:g}" for value in halo) if component["halo"] else "none"
        report.say(f"  {name} {orient}: halo {written}; placed {left:g} {bottom:g} {right:g} {top:g}; "
                   f"keep-out ({x0 - left:.2f}, {y0 - bottom:.2f}) ({x1 + right:.2f}, {y1 + top:.2f})")
    if not keepouts:
        report.say("  no SRAM in the DEF")

    # Keep the spare cells in the core rows and out of the halos
    for name in sorted(def_spares & set(spares)):
        component = placed[name]
        if component["location"] is None or component["master"] not in masters:
            continue
        box = box_of(component["location"], masters[component["master"]]["size"])
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                report.fail("placement", f"{name} at ({box[0]:.2f}, {box[1]:.2f}) lies in the keep-out box of {macro}")
        if not in_rows(layout["rows"], box):
            report.fail("placement", f"{name} at ({box[0]:.2f}, {box[1]:.2f}) is outside the core rows")

    # Find the clock nets among the nets of spare pins
    def clock_reasons(net, instance, pin):
        reasons = []
        if def_nets.get(net, ("", []))[0] == "CLOCK":
            reasons.append("marked USE CLOCK in the DEF")
        sinks = [f"{other_pin} of {other}" for other, other_pin in net_pins.get(net, ())
                 if not other.startswith("spare_") and other_pin in CLOCK_PINS]
        if sinks:
            reasons.append(f"reaches {sinks[0]}" + (f" and {len(sinks) - 1} more clock pins" if len(sinks) > 1 else ""))
        reasons += [f"driven by {other_pin} of {other}" for other, other_pin in net_pins.get(net, ())
                    if other_pin == CLOCK_DRIVER and (other, other_pin) != (instance, pin)]
        return reasons

    def others_on(net, instance, pin):
        found = [f"{other}.{other_pin}" for other, other_pin in net_pins.get(net, ())
                 if (other, other_pin) != (instance, pin)]
        found += [f"port {other_pin}" for other, other_pin in def_nets.get(net, ("", []))[1] if other == "PIN"]
        return found

    def own_input(group, other, other_pin):
        if other not in spares or spares[other][0] != group or spares[other][1] == "tie":
            return False
        return other_pin in liberty.get(cells[other][0], {}).get("inputs", ())

    # Check the tie-off of each spare input, the open outputs and the ties' fanout
    report.say("")
    for name in sorted(netlist_spares & set(spares)):
        group, kind = spares[name]
        master, pins = cells[name]
        if master not in liberty:
            report.fail("inputs", f"{master} of {name} is not in {args.liberty}")
            continue
        connected = [(pin, pins[pin]) for pin in pins if pins[pin]]
        logic_inputs = []
        output_loads = []
        for pin, net in connected:
            reasons = clock_reasons(net, name, pin)
            if reasons:
                report.fail("clock nets", f"{name} pin {pin} is on clock net {net}: {'; '.join(reasons)}")
        if kind == "tie":
            net = pins.get(TIE_OUTPUT)
            if not net:
                report.say(f"note: {name} drives nothing")
                continue
            loads = [(other, other_pin) for other, other_pin in net_pins[net]
                     if (other, other_pin) != (name, TIE_OUTPUT)]
            if len(loads) > TIE_FANOUT:
                report.fail("tie fanout", f"{name} drives {len(loads)} pins on {net}, more than {TIE_FANOUT}")
            strangers = [f"{other}.{other_pin}" for other, other_pin in loads
                         if not (other in spares and spares[other][1] != "tie"
                                 and other_pin in liberty.get(cells[other][0], {}).get("inputs", ()))]
            strangers += [f"port {other_pin}" for other, other_pin in def_nets.get(net, ("", []))[1] if other == "PIN"]
            if strangers:
                report.fail("tie-off", f"{name} drives {', '.join(strangers[:3])}, which is not a spare input")
            continue
        for pin in liberty[master]["inputs"]:
            net = pins.get(pin)
            if not net:
                report.fail("floating", f"{name} input {pin} is on no net")
                continue
            if name in used and not clock_reasons(net, name, pin) \
                    and not any(other_pin in TIE_OUTPUTS for _, other_pin in net_pins[net]):
                logic_inputs.append(pin)
                continue
            ties = [other for other, other_pin in net_pins[net] if other_pin == TIE_OUTPUT
                    and spares.get(other, ("", ""))[1] == "tie"]
            strangers = [f"{other}.{other_pin}" for other, other_pin in net_pins[net]
                         if (other, other_pin) != (name, pin) and other not in ties
                         and not own_input(group, other, other_pin)]
            strangers += [f"port {other_pin}" for other, other_pin in def_nets.get(net, ("", []))[1] if other == "PIN"]
            if not ties:
                report.fail("tie-off", f"{name} input {pin} is on net {net}, which no tie of group g{group} drives"
                            + (f" (also on {', '.join(strangers[:3])})" if strangers else ""))
            elif len(ties) > 1 or spares[ties[0]][0] != group:
                report.fail("tie-off", f"{name} input {pin} is on net {net}, driven by {' and '.join(ties)}, "
                                       f"not by one tie of group g{group}")
            elif strangers:
                report.fail("tie-off", f"{name} input {pin} shares net {net} with {', '.join(strangers[:3])}")
        for pin in liberty[master]["outputs"]:
            net = pins.get(pin)
            driven = others_on(net, name, pin) if net else []
            output_loads += driven
            if driven and name not in used:
                report.fail("open outputs", f"{name} output {pin} drives {', '.join(driven[:3])} on {net}"
                            + (f", and {args.used} does not list it as used" if args.used else ""))
        if name in used and not (logic_inputs and output_loads):
            faults = ([] if output_loads else ["its output drives no load"]) \
                + ([] if logic_inputs else ["no input is on a logic net"])
            report.fail("used", f"{name} is listed as used, but {listing(faults)}")

    # Cross-check the nets of the spare and pair pins between the netlist and the DEF
    watched = {name for name in set(cells) & set(placed) if name in spares or PAIR.match(name)}
    def_pin_nets = {}
    for net, (_, connections) in def_nets.items():
        for instance, pin in connections:
            if instance in watched:
                def_pin_nets[(instance, pin)] = net
    netlist_pin_nets = {(name, pin): net for name in watched for pin, net in cells[name][1].items() if net}
    for name, pin in sorted(set(def_pin_nets) | set(netlist_pin_nets)):
        in_netlist = netlist_pin_nets.get((name, pin))
        in_def = def_pin_nets.get((name, pin))
        if in_netlist != in_def:
            report.fail("cross-check", f"{name} pin {pin} is on {in_netlist or 'no net'} in the netlist, "
                                       f"{in_def or 'no net'} in the DEF")

    # Read the revision pairs
    report.say("Revision pairs")
    for name in sorted(set(placed) | set(cells)):
        match = PAIR.match(name)
        if match and int(match.group(1)) >= BITS:
            report.fail("revision", f"{name} is beyond bit {BITS - 1}")
    value = 0
    unread = []
    for bit in range(BITS):
        sides = {}
        trouble = []
        for side, (wanted, output) in PAIR_SIDES.items():
            name = f"regs.revision.g_bit[{bit}].tie_{side}"
            holders = [label for label, held in (("DEF", name in placed), ("netlist", name in cells)) if held]
            if len(holders) < 2:
                missing = [label for label in ("DEF", "netlist") if label not in holders]
                trouble.append(f"{name} missing from the {listing(missing)}")
                continue
            for label, master in (("DEF", placed[name]["master"]), ("netlist", cells[name][0])):
                if master != wanted:
                    trouble.append(f"{name} is {master} in the {label}, {wanted} expected")
            net = cells[name][1].get(output)
            sides[side] = {"name": name, "used": bool(net and others_on(net, name, output)),
                           "location": placed[name]["location"], "status": placed[name]["status"],
                           "width": masters.get(placed[name]["master"], {"size": (0.0, 0.0)})["size"][0]}
        if len(sides) == 2:
            high, low = sides["high"], sides["low"]
            for side in (high, low):
                if side["location"] is None:
                    trouble.append(f"{side['name']} is not placed")
                elif side["status"] != "FIXED":
                    trouble.append(f"{side['name']} is {side['status']}, not FIXED")
            if high["location"] and low["location"]:
                (high_x, high_y, _), (low_x, low_y, _) = high["location"], low["location"]
                if abs(high_y - low_y) > 1e-6 or not (abs(high_x + high["width"] - low_x) < 1e-6
                                                      or abs(low_x + low["width"] - high_x) < 1e-6):
                    trouble.append(f"pair not side by side: tie_high at ({high_x:.2f}, {high_y:.2f}), "
                                   f"tie_low at ({low_x:.2f}, {low_y:.2f})")
            if high["used"] == low["used"]:
                trouble.append(f"{'both' if high['used'] else 'neither'} of the pair's outputs used")
        for text in trouble:
            report.fail("revision", f"bit {bit}: {text}")
        if len(sides) == 2 and high["used"] != low["used"]:
            value |= int(high["used"]) << bit
            place = (f"({high['location'][0]:.2f}, {high['location'][1]:.2f}) {high['location'][2]} and "
                     f"({low['location'][0]:.2f}, {low['location'][1]:.2f}) {low['location'][2]}"
                     if high["location"] and low["location"] else "not placed")
            report.say(f"  bit {bit}: tie_{'high' if high['used'] else 'low'} used, value {int(high['used'])}, "
                       f"pair at {place}, {high['status']} and {low['status']}")
        else:
            unread.append(bit)
            report.say(f"  bit {bit}: not read")
    if unread:
        report.fail("revision", f"the revision value could not be read, bits {', '.join(map(str, unread))} unread")
    elif value != expected:
        report.fail("revision", f"revision 0x{value:02x} read, 0x{expected:02x} expected")
    else:
        report.say(f"  revision 0x{value:02x}, as expected")

    # Measure how far each logic cell stands from the nearest complete group
    report.say("")
    centres = []
    for group in complete:
        points = [box_of(placed[name]["location"], masters[placed[name]["master"]]["size"])
                  for name in members[group] if placed[name]["master"] in masters]
        if not points:
            continue
        centres.append((sum(box[0] + box[2] for box in points) / (2 * len(points)),
                        sum(box[1] + box[3] for box in points) / (2 * len(points)), group))
    points = []
    skipped = Counter()
    for name, component in placed.items():
        master = masters.get(component["master"])
        if name.startswith("spare_"):
            skipped["spare cells and ties"] += 1
        elif master is None:
            skipped["cells of unknown masters"] += 1
        elif not master["class"].startswith("CORE"):
            skipped["macros"] += 1
        elif PHYSICAL_ONLY.match(component["master"]):
            skipped["fill and decap"] += 1
        elif component["location"] is None:
            report.fail("distance", f"{name} is not placed, its distance can't be measured")
        else:
            box = box_of(component["location"], master["size"])
            if any(overlaps(box, keepout) for _, keepout in keepouts):
                skipped["in SRAM halos"] += 1
            else:
                points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, (name, box[0], box[1])))
    report.say("Distance from each logic cell's centre to the centre of the nearest complete group")
    report.say("(Manhattan, um; a group's centre is the mean of the centres of its spare cells and ties)")
    report.say(f"cells measured {len(points)}; left out: "
               + ", ".join(f"{count} {label}" for label, count in sorted(skipped.items())))
    if not centres:
        report.fail("distance", "no complete group, the distance can't be measured")
    elif not points:
        report.fail("distance", "no logic cell to measure")
    else:
        found = sorted(nearest(points, centres), key=lambda entry: entry[0])
        lengths = [distance for distance, _, _ in found]
        distance, group, (name, x, y) = found[-1]
        report.say(f"median {lengths[len(lengths) // 2]:.1f}, 90% within {lengths[int(0.9 * (len(lengths) - 1))]:.1f}, "
                   f"most {distance:.1f} ({name} at ({x:.2f}, {y:.2f}), to group g{group})"
                   + (f"; not held to {max_distance:g} um, since spares are in use" if args.used else ""))
        if distance > max_distance and not args.used:
            report.fail("distance", f"{name} at ({x:.2f}, {y:.2f}) stands {distance:.1f} um from the nearest "
                                    f"complete group g{group}, more than {max_distance:g}")

    return report.finish(args.report)


if __name__ == "__main__":
    sys.exit(main())
