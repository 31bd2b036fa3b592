#!/usr/bin/env python3
# Net wiring order of a routed DEF

import argparse
import re
import sys
import time
from pathlib import Path

WIRE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NET_START = re.compile(r"^\s*- (\S+)")
ELEMENT = re.compile(r"^(\w+) \( (-?\d+) (-?\d+)(?: -?\d+)? \)(.*)$")


class OrderError(Exception):
    pass


def read_spef(path):
    """Return {net: (pins, roots)} with each net's pins and the pins' connected groups over its resistors"""
    names = {}
    nets = {}
    section = None
    net = None
    pins = []
    parent = {}

    def find(node):
        while parent.get(node, node) != node:
            parent[node] = parent.get(parent[node], parent[node])
            node = parent[node]
        return node

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head == "*D_NET":
                if len(words) < 2:
                    raise OrderError(f"{path}:{number}: *D_NET without a name")
                net = names.get(words[1], words[1]).replace("\\", "")
                pins = []
                parent = {}
                section = None
                continue
            if section == "map" and net is None and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
                continue
            if net is None:
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                continue
            if head == "*END":
                nets[net] = (len(pins), len({find(pin) for pin in pins}))
                net = None
                continue
            if section == "*CONN" and head in ("*I", "*P"):
                if len(words) < 2:
                    raise OrderError(f"{path}:{number}: connection without a pin")
                pins.append(words[1])
            elif section == "*RES":
                if len(words) != 4:
                    raise OrderError(f"{path}:{number}: resistor line not understood: {line.strip()}")
                first, second = find(words[1]), find(words[2])
                if first != second:
                    parent[first] = second
    if net is not None:
        raise OrderError(f"{path}: the file ends inside net {net}")
    return nets


def routed_nets(lines):
    """Return {net: (first line, last line)} of each NETS statement that has ROUTED wiring"""
    spans = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match and start is None:
            start, name = index, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            if any("+ ROUTED" in text for text in lines[start:index + 1]):
                spans[name.replace("\\", "")] = (start, index)
            start = None
    if not inside:
        raise OrderError("the DEF has no NETS section")
    return spans


def element_key(element):
    """Order by layer upward, and on each layer the wires and patches ahead of the vias to the next"""
    match = ELEMENT.match(element)
    if not match or match.group(1) not in WIRE_LAYERS:
        raise OrderError(f"routing element not understood: {element}")
    rest = match.group(4).split()
    is_via = bool(rest) and rest[0] not in ("(", "RECT") and not rest[0].startswith("(")
    return WIRE_LAYERS.index(match.group(1)), 1 if is_via else 0


def reorder(lines, start, end):
    """Write one net's ROUTED wiring again, its elements sorted by element_key"""
    text = "".join(lines[start:end + 1])
    head, wiring = text.split("+ ROUTED", 1)
    wiring = wiring.rstrip()
    if not wiring.endswith(";"):
        raise OrderError(f"net wiring does not end the statement: {head.split()[1]}")
    wiring = wiring[:-1].strip()
    if "+" in wiring:
        raise OrderError(f"net {head.split()[1]} has more after its ROUTED wiring")
    elements = [" ".join(part.split()) for part in re.split(r"\s+NEW\s+", wiring)]
    ordered = sorted(elements, key=element_key)
    body = "+ ROUTED " + ordered[0] + "".join(f"\n      NEW {element}" for element in ordered[1:]) + " ;\n"
    return head + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True, help="parasitics extracted from that DEF")
    parser.add_argument("--out", help="DEF to write with the open nets' wiring in layer order")
    parser.add_argument("--report", required=True)
    parser.add_argument("--check", action="store_true", help="fail on any open net instead of writing a DEF")
    args = parser.parse_args()
    start_time = time.time()

    try:
        lines = Path(args.def_path).read_text().splitlines(keepends=True)
        spans = routed_nets(lines)
        nets = read_spef(args.spef)
    except (OSError, OrderError) as error:
        print(f"net-order: ERROR {error}")
        return 2
    if not nets or not spans:
        print(f"net-order: ERROR no nets read ({len(spans)} routed in the DEF, {len(nets)} in the parasitics)")
        return 2

    missing = sorted(name for name in spans if name not in nets)
    opened = sorted(name for name, (pins, groups) in nets.items() if pins > 1 and groups > 1)
    print(f"net-order: {len(spans)} routed nets in {args.def_path}, {len(nets)} in {args.spef}")
    print(f"net-order: {len(opened)} nets whose extracted wiring leaves a pin apart, {len(missing)} routed nets not extracted")
    with open(args.report, "w") as report:
        report.write(f"# {args.def_path} read against {args.spef}\n")
        for name in opened:
            pins, groups = nets[name]
            report.write(f"open\t{name}\t{pins} pins in {groups} groups\n")
            print(f"net-order: open {name}, {pins} pins in {groups} groups")
        for name in missing:
            report.write(f"missing\t{name}\n")
            print(f"net-order: not extracted {name}")

    if args.check:
        verdict = "PASS" if not opened and not missing else "FAIL"
        print(f"net-order: {verdict} in {time.time() - start_time:.1f} s")
        return 0 if verdict == "PASS" else 1

    if missing:
        print("net-order: FAIL, a routed net is missing from the parasitics, which no order mends")
        return 1
    if not args.out:
        print("net-order: ERROR --out is needed without --check")
        return 2
    try:
        for name in reversed(sorted(opened, key=lambda net: spans[net][0])):
            start, end = spans[name]
            lines[start:end + 1] = [reorder(lines, start, end)]
    except OrderError as error:
        print(f"net-order: ERROR {error}")
        return 2
    Path(args.out).write_text("".join(lines))
    print(f"net-order: wrote {args.out} with {len(opened)} nets in layer order in {time.time() - start_time:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
