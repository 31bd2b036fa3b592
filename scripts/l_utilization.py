#!/usr/bin/env python3
# L-core utilization

import argparse
import os
import re
import sys
from pathlib import Path

from layout_views import Unreadable, default_lefs


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"{path}: LEF not found")
        name = None
        for raw in Path(path).read_text().splitlines():
            words = raw.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    missing = [name for name, master in masters.items() if master["size"] is None]
    if missing:
        raise Unreadable(f"no SIZE for {missing[:3]}")
    return masters


def read_core_polygon(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: settings not found")
    match = re.search(r"^\s*set\s+core_polygon\s+\{([^}]*)\}", Path(path).read_text(), re.M)
    if not match:
        raise Unreadable(f"{path}: no core_polygon")
    values = [float(value) for value in match.group(1).split()]
    if len(values) < 8 or len(values) % 2:
        raise Unreadable(f"{path}: core_polygon has {len(values)} coordinates")
    return list(zip(values[0::2], values[1::2]))


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def read_def_components(path, details=False):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: DEF not found")
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    dbu = int(units.group(1))
    components = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise Unreadable(f"{path}: unparsed component '{statement[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        if place:
            location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
        else:
            location = None
        component = (match.group(1), match.group(2), location)

        # Add the placement status and the halo on request
        if details:
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", match.group(3))
            if "+ HALO" in match.group(3) and not halo:
                raise Unreadable(f"{path}: unparsed halo '{statement[:80]}'")
            component += (place.group(1) if place else None,
                          tuple(int(value) / dbu for value in halo.groups()) if halo else None)
        components.append(component)
    declared = int(section.group(1))
    if declared != len(components):
        raise Unreadable(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    if not components:
        raise Unreadable(f"{path}: no components")
    return components


def main():
    parser = argparse.ArgumentParser(description="Utilization of the L-shaped core from a DEF.")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--settings", default="build/pnr/settings.tcl")
    parser.add_argument("--lef", action="append",
                        help="cell and macro LEF files (default: the platform's, as the flow reads them)")
    parser.add_argument("--report", default="build/reports/l_utilization.rpt")
    args = parser.parse_args()
    lefs = args.lef or default_lefs(with_tech=False)

    # Read the inputs
    try:
        print(f"l_utilization: reading {len(lefs)} LEF files")
        masters = read_lef_masters(lefs)
        print(f"l_utilization: reading {args.settings}")
        core = read_core_polygon(args.settings)
        print(f"l_utilization: reading {args.def_file}")
        components = read_def_components(args.def_file)
    except (Unreadable, OSError, ValueError) as error:
        print(f"l_utilization: ERROR: {error}")
        print("l_utilization: FAIL, the inputs could not be read")
        return 1

    # Sort the instances by kind
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill and decap": 0.0}
    counts = dict.fromkeys(areas, 0)
    unknown = []
    unplaced = []
    outside = []
    for name, master_name, location in components:
        master = masters.get(master_name)
        if master is None:
            unknown.append(f"{name} ({master_name})")
            continue
        if location is None:
            unplaced.append(name)
        width, height = master["size"]
        kind_of = master["class"]
        if kind_of.startswith("BLOCK"):
            kind = "macros"
        elif "WELLTAP" in kind_of:
            kind = "taps"
        elif "SPACER" in kind_of or master_name.startswith(("sg13g2_fill_", "sg13g2_decap_")):
            kind = "fill and decap"
        else:
            kind = "cells"
        areas[kind] += width * height
        counts[kind] += 1
        if location is not None:
            x, y, orient = location
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            if not all(inside(core, px, py) for px, py in
                       ((x + 0.001, y + 0.001), (x + width - 0.001, y + 0.001),
                        (x + 0.001, y + height - 0.001), (x + width - 0.001, y + height - 0.001))):
                outside.append(name)

    # Report
    core_area = polygon_area(core)
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core_area if core_area > 0 else float("nan")
    lines = [f"design {args.def_file}",
             f"core polygon {len(core)} vertices, {core_area:.0f} um2",
             "",
             f"{'kind':16} {'count':>8} {'area um2':>12}"]
    for kind in areas:
        lines.append(f"{kind:16} {counts[kind]:>8} {areas[kind]:>12.0f}")
    lines += ["",
              f"utilization {utilization:.2f} % (cells, taps and macros over the core; fill and decap left out)",
              f"instances outside the core {len(outside)}",
              f"unplaced instances {len(unplaced)}",
              f"unknown masters {len(unknown)}"]
    for name in outside[:10]:
        lines.append(f"  outside: {name}")
    for name in unknown[:10]:
        lines.append(f"  unknown: {name}")
    for name in unplaced[:10]:
        lines.append(f"  unplaced: {name}")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    for line in filter(None, lines):
        print(f"l_utilization: {line}")
    print(f"l_utilization: report in {report}")

    # An instance that is unknown, unplaced or outside the core leaves the figure meaningless
    problems = []
    if unknown:
        problems.append(f"{len(unknown)} instances of masters not in the LEF files")
    if unplaced:
        problems.append(f"{len(unplaced)} unplaced instances")
    if outside:
        problems.append(f"{len(outside)} instances outside the L core")
    if core_area <= 0 or used <= 0:
        problems.append("no area to judge")
    if problems:
        print(f"l_utilization: FAIL, {'; '.join(problems)}")
        return 1
    print(f"l_utilization: PASS, utilization {utilization:.2f} % of the L core")
    return 0


if __name__ == "__main__":
    sys.exit(main())
