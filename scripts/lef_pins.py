#!/usr/bin/env python3
# Pin table of a block LEF

import argparse
import re
import sys
from pathlib import Path

COLUMNS = ["pin", "direction", "layer", "shape", "antenna"]


class Unreadable(Exception):
    pass


def number(text):
    # Write a coordinate or an area the same way whatever the writer's digits
    value = float(text)
    return f"{value:.6f}".rstrip("0").rstrip(".") if value != int(value) else str(int(value))


def statements(body):
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def read_lef(path):
    text = Path(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    macros = re.findall(r"^[ \t]*MACRO[ \t]+(\S+)(.*?)^[ \t]*END[ \t]+\1\b", text, re.M | re.S)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} MACRO blocks, one block expected")
    name, body = macros[0]
    found = re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+(\S+)", body, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no PIN in {name}")
    pins = {}
    for pin, pin_body, closing in found:
        if closing != pin:
            raise Unreadable(f"{path}: PIN {pin} closed by END {closing}")
        if pin in pins:
            raise Unreadable(f"{path}: PIN {pin} appears twice")
        pins[pin] = read_pin(path, pin, pin_body)
    return name, pins


def read_pin(path, pin, body):
    # Split the pin into its own statements and its port geometry
    ports = re.findall(r"^[ \t]*PORT\b(.*?)^[ \t]*END\b", body, re.M | re.S)
    own = re.sub(r"^[ \t]*PORT\b.*?^[ \t]*END\b", "", body, flags=re.M | re.S)
    direction = None
    antenna = {}
    model = "OXIDE1"
    for statement in statements(own):
        words = statement.split()
        if words[0] == "DIRECTION":
            direction = " ".join(words[1:])
        elif words[0] == "ANTENNAMODEL":
            model = words[1]
        elif words[0].startswith("ANTENNA"):
            # Gate areas and ratios belong to the oxide model named last
            key = words[0]
            if words[0] == "ANTENNAGATEAREA" or words[0].startswith("ANTENNAMAX"):
                key += "/" + model
            if "LAYER" in words:
                key += "@" + words[words.index("LAYER") + 1]
            if key in antenna:
                raise Unreadable(f"{path}: PIN {pin} gives {key} twice")
            antenna[key] = number(words[1])
    if direction is None:
        raise Unreadable(f"{path}: PIN {pin} has no DIRECTION")
    if not ports:
        raise Unreadable(f"{path}: PIN {pin} has no PORT")

    # Gather the shapes on each layer, in a fixed order
    layers = []
    shapes = []
    for port in ports:
        layer = None
        for statement in statements(port):
            words = statement.split()
            if words[0] == "LAYER":
                layer = words[1]
                if layer not in layers:
                    layers.append(layer)
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise Unreadable(f"{path}: PIN {pin} has a shape before any LAYER")
                values = [number(word) if re.fullmatch(r"-?[\d.]+", word) else word for word in words[1:]]
                shapes.append(f"{layer} {words[0]} " + " ".join(values))
            else:
                shapes.append(f"{layer} {statement}")
    return {"direction": direction, "layer": ",".join(sorted(layers)), "shape": ";".join(sorted(shapes)),
            "antenna": " ".join(f"{key}={value}" for key, value in sorted(antenna.items()))}


def write_table(pins, path, origin):
    with open(path, "w") as target:
        target.write(f"# Made by scripts/lef_pins.py from {origin}\n")
        target.write("\t".join(COLUMNS) + "\n")
        for pin in sorted(pins):
            target.write("\t".join([pin] + [pins[pin][column] for column in COLUMNS[1:]]) + "\n")


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# Made by scripts/lef_pins.py"):
        raise Unreadable(f"{path}: not a pin table of scripts/lef_pins.py")
    if len(lines) < 2 or lines[1].split("\t") != COLUMNS:
        raise Unreadable(f"{path}: the columns are not {' '.join(COLUMNS)}")
    pins = {}
    for number_, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unreadable(f"{path}: line {number_} has {len(fields)} fields")
        pins[fields[0]] = dict(zip(COLUMNS[1:], fields[1:]))
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


def read_either(path):
    if str(path).endswith(".tsv"):
        return read_table(path)
    return read_lef(path)[1]


def antenna_map(text):
    return dict(entry.split("=", 1) for entry in text.split()) if text else {}


def compare(old, new):
    faults = []
    notes = []
    for pin in sorted(set(old) - set(new)):
        faults.append((pin, f"removed {pin}"))
    for pin in sorted(set(new) - set(old)):
        faults.append((pin, f"added {pin}"))
    for pin in sorted(set(old) & set(new)):
        for column in ("direction", "layer", "shape"):
            if old[pin][column] != new[pin][column]:
                faults.append((pin, f"{column} of {pin}: {old[pin][column]} -> {new[pin][column]}"))
        before, after = antenna_map(old[pin]["antenna"]), antenna_map(new[pin]["antenna"])
        changed = [f"{key} {before.get(key, 'none')} -> {after.get(key, 'none')}"
                   for key in sorted(set(before) | set(after)) if before.get(key) != after.get(key)]
        if changed:
            notes.append(f"antenna of {pin}: " + ", ".join(changed))
    return faults, notes


def group_table(old, new):
    # Pins by bus, with how many changed any antenna figure, the gate area and the diffusion area
    groups = {}
    for pin in sorted(set(old) & set(new)):
        before, after = antenna_map(old[pin]["antenna"]), antenna_map(new[pin]["antenna"])
        moved = {key for key in set(before) | set(after) if before.get(key) != after.get(key)}
        counts = groups.setdefault(pin.split("[")[0], [0, 0, 0, 0])
        counts[0] += 1
        counts[1] += bool(moved)
        counts[2] += any(key.startswith("ANTENNAGATEAREA") for key in moved)
        counts[3] += any(key.startswith("ANTENNADIFFAREA") for key in moved)
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - pins", "     - count", "     - any antenna figure",
             "     - gate area", "     - diffusion area"]
    for name, counts in sorted(groups.items()):
        if counts[1]:
            lines += [f"   * - ``{name}``"] + [f"     - {count}" for count in counts]
    return lines


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the pin table of a LEF")
    table.add_argument("lef")
    table.add_argument("--origin", required=True, help="the release and run of the LEF, for the table's first line")
    table.add_argument("-o", "--output", required=True)
    check = commands.add_parser("compare", help="compare two LEF files or pin tables")
    check.add_argument("old")
    check.add_argument("new")
    check.add_argument("--report", required=True)
    check.add_argument("--rst", help="the pins whose antenna figures changed, by bus, as a table")
    args = parser.parse_args()

    # Write the table of one LEF
    if args.command == "table":
        try:
            name, pins = read_lef(args.lef)
        except (Unreadable, OSError, ValueError) as error:
            print(f"lef_pins: ERROR: {error}")
            return 1
        write_table(pins, args.output, args.origin)
        print(f"lef_pins: {len(pins)} pins of {name} in {args.output}")
        return 0

    # Compare the pins, listing antenna changes and failing on any other
    try:
        print(f"lef_pins: reading {args.old} and {args.new}")
        old, new = read_either(args.old), read_either(args.new)
    except (Unreadable, OSError, ValueError) as error:
        print(f"lef_pins: ERROR: {error}")
        print("lef_pins: FAIL, the pins could not be read")
        return 1
    faults, notes = compare(old, new)
    lines = [f"old {args.old}, {len(old)} pins", f"new {args.new}, {len(new)} pins", ""]
    lines += [f"FAIL {fault}" for _, fault in faults] + [f"NOTE {note}" for note in notes]
    verdict = (f"FAIL, {len({pin for pin, _ in faults})} pins added, removed or changed" if faults else
               f"PASS, {len(new)} pins with the same direction, layer and shape")
    lines += ["", f"{len(notes)} pins with other antenna figures", verdict]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    if args.rst:
        Path(args.rst).write_text("\n".join(group_table(old, new)) + "\n")
        print(f"lef_pins: table by bus in {args.rst}")
    for line in lines[3:]:
        if line:
            print(f"lef_pins: {line}")
    print(f"lef_pins: report in {args.report}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
