#!/usr/bin/env python3
# Cell split of a layout and of a netlist by unit

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout_views import Unreadable, default_lefs
from l_utilization import read_lef_masters

BUFFER = r"sg13g2_(buf|inv|dlygate)\w*"
REGISTER = re.compile(r"^sg13g2_s?df")
SYNTHESIS_NAME = r"_\d+_|.*[.$\[].*"

# Kinds of placed instance, in report order
# Each rule is (kind, row, instance name, master); the first rule whose name and master both match wins.
# Row names the flow step that made the instances, or the name pattern it gives them.
RULES = [
    ("fill", "fill cells", r"FILLER_\w+", r"sg13g2_fill_\d+"),
    ("fill", "decap cells", r"FILLER_\w+", r"sg13g2_decap_\d+"),
    ("fill", "tap cells", r".*", r"sg13g2_\w*tap\w*"),
    ("antenna", "antenna diodes (ANTENNA_*)", r"ANTENNA_\d+", r"sg13g2_antennanp"),
    ("spare", "spare cells and their tie cells (spare_g*)", r"spare_g\d+_\w+", r"sg13g2_\w+"),
    ("tie", "tie cells", r".*", r"sg13g2_tie(hi|lo)"),
    ("lockup", "scan lockup latches (scan_lockup_*)", r"scan_lockup_\d+_\d+", r"sg13g2_dl\w+"),
    ("clock", "clock tree buffers and inverters (clkbuf_*)", r"clkbuf_\w+", BUFFER),
    ("clock", "clock net splits (clock_split*)", r"clock_split\d+", BUFFER),
    ("clock", "SRAM clock buffers (sram_clock_buffer_*)", r"sram_clock_buffer_\d+", BUFFER),
    ("clock", "clock gates (from synthesis)", SYNTHESIS_NAME, r"sg13g2_s?lgcp_\d+"),
    ("repair", "port buffers (input*, output*)", r"(input|output)\d+", BUFFER),
    ("repair", "scan and test port buffers (*_buffer*)", r"(scan_in_buffer_\d+|scan_en_buffer\d*|test_mode_buffer\d*)",
     BUFFER),
    ("repair", "design repair (fanout*, load_slew*, max_cap*, wire*)",
     r"(fanout|load_slew|max_cap|max_length|wire)\d+", BUFFER),
    ("repair", "set-up repair buffers (rebuffer*, split*)", r"(rebuffer|split)\d+", BUFFER),
    ("repair", "logic rebuilt by set-up repair (remap*, clone*)", r"(remap|clone)\d+", r"sg13g2_\w+"),
    ("hold", "hold buffers (hold*)", r"hold\d+", BUFFER),
    ("logic", "registers", SYNTHESIS_NAME, r"sg13g2_s?df\w+"),
    ("logic", "gates, inverters and buffers", SYNTHESIS_NAME, r"sg13g2_\w+"),
]
KINDS = {
    "logic": "logic from synthesis",
    "clock": "clock tree and clock gates",
    "repair": "timing repair",
    "hold": "hold repair",
    "tie": "tie cells",
    "spare": "spare cells",
    "antenna": "antenna diodes",
    "lockup": "lockup latches",
    "fill": "fill, decap and tap cells (not counted)",
}


def read_components(path):
    """Name, master and placement status of each component of a DEF."""
    if not Path(path).is_file():
        raise Unreadable(f"{path}: DEF not found")
    components = []
    declared = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            if declared is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                words = statement.split()
                if not words:
                    continue
                if words[0] != "-" or len(words) < 3:
                    raise Unreadable(f"{path}: unparsed component '{statement.strip()[:80]}'")
                status = next((word for word in words[3:] if word in ("PLACED", "FIXED", "COVER", "UNPLACED")),
                              "UNPLACED")
                components.append((words[1].replace("\\", ""), words[2], status))
        else:
            raise Unreadable(f"{path}: no COMPONENTS section, or no END COMPONENTS")
    if declared != len(components):
        raise Unreadable(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


def classify(name, master):
    for kind, row, name_pattern, master_pattern in RULES:
        if re.fullmatch(master_pattern, master) and re.fullmatch(name_pattern, name):
            return kind, row
    return None


def split_layout(args):
    lefs = args.lef or default_lefs(with_tech=False)
    try:
        print(f"cell_split: reading {len(lefs)} LEF files")
        masters = read_lef_masters(lefs)
        print(f"cell_split: reading {args.def_file}")
        components = read_components(args.def_file)
        synthesized = None
        if args.synth:
            print(f"cell_split: reading {args.synth}")
            synthesized = read_modules(args.synth)
            if args.top not in synthesized:
                raise Unreadable(f"{args.synth}: no module {args.top}")
            synthesized = synthesized[args.top]
    except (Unreadable, OSError, ValueError) as error:
        print(f"cell_split: ERROR: {error}")
        print("cell_split: FAIL, the inputs could not be read")
        return 1

    # Sort every instance into its row
    count = Counter()
    area = defaultdict(float)
    macros = 0
    unknown = []
    unplaced = []
    unclassified = []
    for name, master_name, status in components:
        master = masters.get(master_name)
        if master is None:
            unknown.append(f"{name} ({master_name})")
            continue
        if master["class"].startswith("BLOCK"):
            macros += 1
            continue
        found = classify(name, master_name)
        if found is None:
            unclassified.append(f"{name} ({master_name})")
            continue
        if status == "UNPLACED":
            unplaced.append(name)
        width, height = master["size"]
        count[found] += 1
        area[found] += width * height
    print(f"cell_split: {len(components)} components, {macros} macros")

    # Tabulate by kind, then by row
    lines = [f"# generated by scripts/cell_split.py from {args.def_file}",
             f"{'kind':60} {'cells':>8} {'area um2':>12}"]
    totals = Counter()
    total_area = defaultdict(float)
    for kind, title in KINDS.items():
        rows = [(row, count[(kind, row)], area[(kind, row)]) for rule_kind, row, _, _ in RULES
                if rule_kind == kind and count[(kind, row)]]
        totals[kind] = sum(number for _, number, _ in rows)
        total_area[kind] = sum(value for _, _, value in rows)
        lines.append(f"{title:60} {totals[kind]:>8} {total_area[kind]:>12.0f}")
        for row, number, value in rows:
            lines.append(f"  {row:58} {number:>8} {value:>12.0f}")
    placed = sum(number for kind, number in totals.items() if kind != "fill")
    placed_area = sum(value for kind, value in total_area.items() if kind != "fill")
    lines += [f"{'placed cells (all but fill, decap, tap cells and macros)':60} {placed:>8} {placed_area:>12.0f}",
              f"{'macros':60} {macros:>8}"]
    for name in unknown[:10]:
        lines.append(f"error: master not in the LEF files: {name}")
    for name in unclassified[:10]:
        lines.append(f"error: no kind for {name}")
    for name in unplaced[:10]:
        lines.append(f"error: unplaced {name}")

    # Follow the synthesized cells into the layout by name
    if synthesized is not None:
        present = {name for name, _, _ in components}
        cells = [(master, name.replace("\\", "")) for master, name in synthesized if not master.startswith("RM_")]
        gone = Counter("buffers" if re.match(r"sg13g2_buf", master) else
                       "ties" if re.match(r"sg13g2_tie", master) else "gates and inverters"
                       for master, name in cells if name not in present)
        lines += ["",
                  f"synthesized cells in {args.synth}: {len(cells)}",
                  f"  in the layout under their own names: {len(cells) - sum(gone.values())}",
                  f"  taken out or rebuilt by the layout's repairs: {sum(gone.values())} (" +
                  ", ".join(f"{number} {what}" for what, number in gone.most_common()) + ")"]
    emit(lines, args.report)

    problems = []
    if unknown:
        problems.append(f"{len(unknown)} instances of masters not in the LEF files")
    if unclassified:
        problems.append(f"{len(unclassified)} instances of no known kind")
    if unplaced:
        problems.append(f"{len(unplaced)} cells not placed")
    if not placed:
        problems.append("no standard cell")
    if problems:
        print(f"cell_split: FAIL, {'; '.join(problems)}")
        return 1
    print(f"cell_split: {placed} placed cells, {placed_area:.0f} um2")
    return 0


def read_modules(path):
    """Instances of each module of a structural netlist, as (master, name) pairs."""
    if not Path(path).is_file():
        raise Unreadable(f"{path}: netlist not found")
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\\\S+|[\w$]+)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
        body = match.group(2).split(";", 1)[-1]
        instances = []
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
            if found and found.group(1) not in ("input", "output", "inout", "wire", "reg", "assign", "tri",
                                                "supply0", "supply1"):
                instances.append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
        modules[match.group(1).lstrip("\\")] = instances
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def flatten(modules, module, into):
    for master, _ in modules[module]:
        if master in modules:
            flatten(modules, master, into)
        else:
            into[master] += 1
    return into


def split_units(args):
    try:
        print(f"cell_split: reading {args.netlist}")
        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise Unreadable(f"{args.netlist}: no module {args.top}")
        flat = None
        if args.flat:
            print(f"cell_split: reading {args.flat}")
            flat_modules = read_modules(args.flat)
            if args.top not in flat_modules:
                raise Unreadable(f"{args.flat}: no module {args.top}")
            flat = flatten(flat_modules, args.top, Counter())
    except (Unreadable, OSError, RecursionError) as error:
        print(f"cell_split: ERROR: {error}")
        print("cell_split: FAIL, the netlist could not be read")
        return 1

    # Group the top's instances by module, with the build's variant tags taken off
    units = defaultdict(lambda: {"names": [], "masters": Counter()})
    for master, name in modules[args.top]:
        if master in modules:
            unit = units[re.sub(r"(__[0-9a-f]{8}|\$\d+)$", "", master)]
            flatten(modules, master, unit["masters"])
        else:
            unit = units[f"{args.top} (own logic)"]
            unit["masters"][master] += 1
        unit["names"].append(name)

    def figures(masters):
        macros = sum(number for master, number in masters.items() if master.startswith("RM_"))
        registers = sum(number for master, number in masters.items() if REGISTER.match(master))
        return sum(masters.values()) - macros, registers, macros

    lines = [f"# generated by scripts/cell_split.py from {args.netlist}",
             f"{'unit':28} {'instances':>9} {'cells':>8} {'registers':>9} {'macros':>6}"]
    whole = Counter()
    for unit, entry in sorted(units.items(), key=lambda item: -sum(item[1]["masters"].values())):
        cells, registers, macros = figures(entry["masters"])
        whole += entry["masters"]
        instances = "-" if unit.startswith(args.top) else len(entry["names"])
        lines.append(f"{unit:28} {instances:>9} "
                     f"{cells:>8} {registers:>9} {macros:>6}")
    cells, registers, macros = figures(whole)
    lines.append(f"{'sum of the units':28} {'':>9} {cells:>8} {registers:>9} {macros:>6}")
    if flat is not None:
        flat_cells, flat_registers, flat_macros = figures(flat)
        lines.append(f"{'flat netlist':28} {'':>9} {flat_cells:>8} {flat_registers:>9} {flat_macros:>6}")
        differences = sorted(((master, whole[master] - flat[master]) for master in set(whole) | set(flat)
                              if whole[master] != flat[master]), key=lambda item: -abs(item[1]))
        lines.append(f"units less flat: {cells - flat_cells:+d} cells, " +
                     (", ".join(f"{master} {difference:+d}" for master, difference in differences[:8])
                      or "the same cells"))
    emit(lines, args.report)
    return 0


def emit(lines, report):
    for line in lines:
        print(f"cell_split: {line}")
    if report:
        path = Path(report)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines) + "\n")
        print(f"cell_split: report in {path}")


def main():
    parser = argparse.ArgumentParser(description="Placed cells of a routed DEF by kind, or synthesized cells by unit.")
    parser.add_argument("--def", dest="def_file", help="routed DEF to split by kind")
    parser.add_argument("--lef", action="append",
                        help="cell and macro LEF files (default: the platform's, as the flow reads them)")
    parser.add_argument("--synth", help="with --def, the synthesized flat netlist to follow into the layout")
    parser.add_argument("--netlist", help="hierarchical netlist to count by unit of the top")
    parser.add_argument("--flat", help="flat netlist of the same design, to compare the units' sum with")
    parser.add_argument("--top", default="ondes_plx")
    parser.add_argument("--report", help="also write the table to this file")
    args = parser.parse_args()
    if bool(args.def_file) == bool(args.netlist):
        parser.error("give exactly one of --def and --netlist")
    return split_layout(args) if args.def_file else split_units(args)


if __name__ == "__main__":
    sys.exit(main())
