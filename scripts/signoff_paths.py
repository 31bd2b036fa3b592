#!/usr/bin/env python3
# Worst paths of a sign-off run

import argparse
import re
import sys
from pathlib import Path

COUNT = 5
# (mode, report, corner prefix, heading); the first mode must be there, the others only where the run has them
TABLES = [
    ("func", "setup.rpt", "slow", "Setup"),
    ("func", "hold.rpt", "fast", "Hold"),
    ("shift", "setup.rpt", "slow", "Setup"),
    ("shift", "hold.rpt", "fast", "Hold"),
]
REQUIRED_MODE = "func"
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class Unreadable(Exception):
    pass


def corner_folder(mode_folder, prefix):
    found = sorted(path for path in mode_folder.iterdir() if path.is_dir() and path.name.startswith(prefix + "_"))
    if len(found) != 1:
        raise Unreadable(f"{mode_folder}: {len(found)} corner folders named {prefix}_*, one expected")
    return found[0]


def read_paths(path, path_type):
    """Start, end, group and slack of every path in a timing report."""
    if not path.is_file():
        raise Unreadable(f"{path}: report not found")
    paths = []
    current = None
    pending = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.strip()

        # Take the description below a start or end point
        if pending and text.startswith("("):
            current[pending + "_note"] = text.strip("()")
            pending = None
            continue
        pending = None

        match = re.match(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$", text)
        if match:
            key = "start" if match.group(1) == "Startpoint" else "end"
            if key == "start":
                if current is not None:
                    raise Unreadable(f"{path}:{number}: path from {current['start']} has no slack line")
                current = {"line": number}
            elif current is None or "end" in current:
                raise Unreadable(f"{path}:{number}: end point without its start point")
            current[key] = match.group(2)
            if match.group(3):
                current[key + "_note"] = match.group(3)
            else:
                pending = key
            continue
        if current is None:
            continue
        if text.startswith("Path Group:"):
            current["group"] = text.split(":", 1)[1].strip()
        elif text.startswith("Path Type:"):
            current["type"] = text.split(":", 1)[1].strip()
        elif "slack" in text.split():
            match = re.match(rf"^({NUMBER})\s+slack \((MET|VIOLATED)\)$", text)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed slack line '{text}'")
            missing = [key for key in ("start", "end", "group", "type") if key not in current]
            if missing:
                raise Unreadable(f"{path}:{current['line']}: path without {', '.join(missing)}")
            if current["type"] != path_type:
                raise Unreadable(f"{path}:{current['line']}: path type {current['type']}, not {path_type}")
            slack = float(match.group(1))
            if (slack < 0) != (match.group(2) == "VIOLATED"):
                raise Unreadable(f"{path}:{number}: slack {slack} marked {match.group(2)}")
            current["slack"] = slack
            paths.append(current)
            current = None
    if current is not None:
        raise Unreadable(f"{path}: the last path, from {current.get('start')}, has no slack line")
    if not paths:
        raise Unreadable(f"{path}: no path")
    return paths


def check_of(path):
    match = re.match(r"(\w+) check", path.get("end_note", ""))
    if match:
        return match.group(1)
    if path["group"] == "path delay":
        return "max delay" if path["type"] == "max" else "min delay"
    return "setup" if path["type"] == "max" else "hold"


def literal(name):
    if "`" in name:
        raise Unreadable(f"name {name} holds a backquote")
    return f"``{name}``"


def table(heading, mode, corner, paths, source):
    worst = sorted(paths, key=lambda path: path["slack"])[:COUNT]
    lines = [f".. list-table:: {heading}, {mode}, {corner.name} (worst {len(worst)} of {len(paths)} in "
             f"the report)",
             "   :header-rows: 1",
             "",
             "   * - start point",
             "     - end point",
             "     - check (path group)",
             "     - slack (ns)"]
    for path in worst:
        lines += [f"   * - {literal(path['start'])}",
                  f"     - {literal(path['end'])}",
                  f"     - {check_of(path)} ({path['group']})",
                  f"     - {path['slack']:+.3f}"]
    print(f"signoff_paths: {source}: {len(paths)} paths, worst {worst[0]['slack']:+.4f} ns", file=sys.stderr)
    return lines


def main():
    parser = argparse.ArgumentParser(description="The worst setup and hold paths of a sign-off run, as rst.")
    parser.add_argument("signoff_dir", help="sign-off output folder, such as build/signoff/ondes_plx")
    parser.add_argument("--output", help="write the fragment to this file as well")
    args = parser.parse_args()
    timing = Path(args.signoff_dir) / "timing"

    # Read every table before printing any
    fragment = [f".. generated by scripts/signoff_paths.py from {args.signoff_dir}", ""]
    try:
        if not timing.is_dir():
            raise Unreadable(f"{timing}: no timing folder")
        for mode, report, prefix, heading in TABLES:
            mode_folder = timing / mode
            if not mode_folder.is_dir():
                if mode == REQUIRED_MODE:
                    raise Unreadable(f"{mode_folder}: mode {mode} not found")
                print(f"signoff_paths: no mode {mode} in {timing}", file=sys.stderr)
                continue
            corner = corner_folder(mode_folder, prefix)
            source = corner / report
            paths = read_paths(source, "max" if report == "setup.rpt" else "min")
            fragment += table(heading, mode, corner, paths, source) + [""]
    except (Unreadable, OSError, ValueError) as error:
        print(f"signoff_paths: ERROR: {error}", file=sys.stderr)
        print("signoff_paths: FAIL, the sign-off reports could not be read", file=sys.stderr)
        return 1

    text = "\n".join(fragment).rstrip() + "\n"
    sys.stdout.write(text)
    if args.output:
        output = Path(args.output)
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(text)
        print(f"signoff_paths: fragment in {output}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
