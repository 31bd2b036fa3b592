#!/usr/bin/env python3
# Clock gating report

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TREE_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP_CELL = re.compile(r"sg13g2_s?dfr\w*$")
OUTPUT_PINS = ("X", "Y", "GCLK", "Q", "Q_N")
SPARE_PREFIX = "spare_"


class NetlistError(Exception):
    pass


def strip_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_instances(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+\\?%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        raise NetlistError(f"no module {top} that ends in endmodule")
    instances = []
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|assign|reg)\b", statement) \
                or statement.startswith(("(", "#")):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"could not read the statement '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            pins[pin] = strip_name(net)
        instances.append((cell, strip_name(name), pins))
    if not instances:
        raise NetlistError(f"module {top} holds no instance")
    return instances


def group_of(name):
    name = re.sub(r"\$_\w+?_$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def read_places(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not components:
        raise NetlistError(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    places = {}
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                             components.group(1), re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return places


def read_reasons(path):
    reasons = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].strip():
            raise NetlistError(f"{path}:{number}: expected a pattern and a reason, parted by one tab")
        pattern = "^" + ".*".join(re.escape(part) for part in fields[0].strip().split("*")) + "$"
        reasons.append([fields[0].strip(), re.compile(pattern), fields[1].strip(), 0])
    return reasons


def main():
    parser = argparse.ArgumentParser(description="Count the flip-flops behind clock gates in a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ondes_plx")
    parser.add_argument("--reasons", required=True, help="tab-separated list of ungated groups and reasons")
    parser.add_argument("--def", dest="def_file", help="placed DEF, for the distance from each gate to its flip-flops")
    parser.add_argument("--report")
    args = parser.parse_args()

    print(f"clock gating: reading {args.netlist}")
    try:
        instances = read_instances(args.netlist, args.top)
        reasons = read_reasons(args.reasons)
        places = read_places(args.def_file) if args.def_file else None
    except (OSError, NetlistError) as error:
        print(f"FAIL clock gating: {args.netlist} could not be read: {error}")
        return 1

    # Leave the spare cells out, since their clock pins are tied low
    spares = [(cell, name) for cell, name, _ in instances if name.startswith(SPARE_PREFIX)]
    print(f"clock gating: left out {len(spares)} spare cells, "
          f"{sum(1 for cell, _ in spares if FLOP_CELL.match(cell))} of them flip-flops")

    # Map each net to its driver
    drivers = {}
    for cell, name, pins in instances:
        for pin in OUTPUT_PINS:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (cell, name, pins)

    # Trace each flip-flop's clock back to a gate or a port
    problems = []
    flops = []
    for cell, name, pins in instances:
        if not FLOP_CELL.match(cell) or name.startswith(SPARE_PREFIX):
            continue
        net = pins.get("CLK")
        gate = None
        for _ in range(64):
            if net not in drivers:
                break
            driver_cell, driver_name, driver_pins = drivers[net]
            if GATE_CELL.match(driver_cell):
                gate = driver_name
                net = driver_pins.get("CLK")
                while net in drivers and TREE_CELL.match(drivers[net][0]):
                    net = drivers[net][2].get("A")
                break
            if not TREE_CELL.match(driver_cell):
                problems.append(f"{name}: clock passes {driver_cell} {driver_name}")
                break
            net = driver_pins.get("A")
        if net in drivers:
            problems.append(f"{name}: clock traced no further than {net}")
        flops.append((name, net, gate))
    if not flops:
        print("FAIL clock gating: no flip-flop found")
        return 1

    # Count by unit and by clock
    units = defaultdict(Counter)
    clocks = defaultdict(Counter)
    gates = set()
    ungated = defaultdict(lambda: [0, ""])
    for name, root, gate in flops:
        unit = unit_of(name)
        units[unit]["flops"] += 1
        clocks[root]["flops"] += 1
        if gate:
            units[unit]["gated"] += 1
            clocks[root]["gated"] += 1
            gates.add(gate)
        else:
            ungated[group_of(name)][0] += 1
            ungated[group_of(name)][1] = root

    # Measure how far each gate stands from the centre of its flip-flops
    distances = []
    unplaced = []
    if places is not None:
        members = defaultdict(list)
        for name, root, gate in flops:
            if gate:
                members[gate].append(name)
        for gate, names in members.items():
            points = [places.get(name.replace("\\", "")) for name in names]
            if places.get(gate.replace("\\", "")) is None or None in points:
                unplaced.append(f"{gate}: gate or flip-flop not placed in {args.def_file}")
                continue
            gate_x, gate_y = places[gate.replace("\\", "")]
            centre_x = sum(x for x, _ in points) / len(points)
            centre_y = sum(y for _, y in points) / len(points)
            distances.append((abs(gate_x - centre_x) + abs(gate_y - centre_y), gate, len(points)))

    # Give each ungated group its reason
    unlisted = []
    for group in sorted(ungated):
        for reason in reasons:
            if reason[1].match(group):
                reason[3] += ungated[group][0]
                break
        else:
            unlisted.append(group)
    unused = [reason[0] for reason in reasons if reason[3] == 0]

    lines = [f"Clock gating of {args.netlist}", ""]
    lines.append(f"{'unit':28s} {'flip-flops':>10s} {'gated':>7s} {'share':>7s}")
    total = Counter()
    for unit in sorted(units):
        count = units[unit]
        total.update(count)
        lines.append(f"{unit:28s} {count['flops']:10d} {count['gated']:7d} {100.0 * count['gated'] / count['flops']:6.1f}%")
    lines.append(f"{'total':28s} {total['flops']:10d} {total['gated']:7d} {100.0 * total['gated'] / total['flops']:6.1f}%")
    lines.append(f"clock gates: {len(gates)}")
    lines.append("")
    lines.append(f"{'clock':28s} {'flip-flops':>10s} {'gated':>7s}")
    for root in sorted(clocks, key=str):
        lines.append(f"{str(root):28s} {clocks[root]['flops']:10d} {clocks[root]['gated']:7d}")
    if distances:
        distances.sort()
        lengths = [distance for distance, _, _ in distances]
        lines.append("")
        lines.append(f"gate to the centre of its flip-flops (um, Manhattan): median {lengths[len(lengths) // 2]:.0f}, "
                     f"90% within {lengths[int(0.9 * (len(lengths) - 1))]:.0f}, most {lengths[-1]:.0f} "
                     f"({distances[-1][1]}, {distances[-1][2]} flip-flops)")
    lines.append("")
    lines.append("Ungated groups, by reason")
    for pattern, _, text, bits in reasons:
        lines.append(f"{bits:6d}  {pattern}  {text}")
    lines.append(f"{sum(bits for _, _, _, bits in reasons):6d}  listed in all")
    for group in unlisted:
        lines.append(f"FAIL ungated group without a reason: {group} ({ungated[group][0]} flip-flops on {ungated[group][1]})")
    for pattern in unused:
        lines.append(f"FAIL reason that matches no ungated group: {pattern}")
    for problem in problems[:20]:
        lines.append(f"FAIL clock trace: {problem}")
    for problem in unplaced[:20]:
        lines.append(f"FAIL placement: {problem}")
    failed = bool(unlisted or unused or problems or unplaced)
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"{verdict} clock gating: {total['gated']} of {total['flops']} flip-flops behind {len(gates)} gates, "
                 f"{len(unlisted)} ungated groups without a reason, {len(unused)} unused reasons, "
                 f"{len(problems)} clock traces that end elsewhere"
                 + (f", {len(unplaced)} gates with unplaced cells" if places is not None else ""))
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
