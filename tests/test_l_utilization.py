#!/usr/bin/env python3
"""Damaged-input test of scripts/l_utilization.py"""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def damage_cut(text, settings):
    print("damage: cut the DEF off inside COMPONENTS")
    start = text.index("COMPONENTS")
    return text[:start + (text.index("END COMPONENTS") - start) // 2], settings, "could not be read"


def damage_master(text, settings):
    match = re.search(r"^(\s*- \S+ )(sg13g2_\w+)", text, re.M)
    print(f"damage: give the first cell the unknown master {match.group(2)}_x")
    return text[:match.end(2)] + "_x" + text[match.end(2):], settings, "masters not in the LEF files"


def damage_outside(text, settings):
    match = re.search(r"^(\s*- \S+ sg13g2_\w+ .*?\+ PLACED \( )(-?\d+ -?\d+)( \))", text, re.M)
    print("damage: move the first cell into the notch of the L")
    die = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    corner = f"{max(die[0::2]) - 20000} {max(die[1::2]) - 20000}"
    return text[:match.start(2)] + corner + text[match.end(2):], settings, "outside the L core"


def damage_settings(text, settings):
    print("damage: drop the core polygon from the settings")
    return text, re.sub(r"^set core_polygon.*$", "", settings, flags=re.M), "no core_polygon"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings", default="build/pnr/settings.tcl")
    parser.add_argument("--work", default="build/test_own_checks/l_utilization")
    args = parser.parse_args()
    def_file = args.def_file or next(path for path in ("build/pnr/final.def", "build/pnr/place.def")
                                     if Path(path).is_file())
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(def_file).read_text()
    settings = Path(args.settings).read_text()
    print(f"test: damaging copies of {def_file} and {args.settings}")

    # Each damaged copy must fail, for the damage made
    passed = failed = 0
    for damage in (damage_cut, damage_master, damage_outside, damage_settings):
        damaged_text, damaged_settings, reason = damage(text, settings)
        path = work / f"{damage.__name__}.def"
        settings_path = work / f"{damage.__name__}.tcl"
        path.write_text(damaged_text)
        settings_path.write_text(damaged_settings)
        run = subprocess.run([sys.executable, "scripts/l_utilization.py", "--def", str(path), "--settings",
                              str(settings_path), "--report", str(work / f"{damage.__name__}.rpt")],
                             capture_output=True, text=True)
        print(f"  exit {run.returncode}: {run.stdout.strip().splitlines()[-1]}")
        if run.returncode != 0 and reason in run.stdout:
            passed += 1
        else:
            print(f"test: {damage.__name__} was not caught ('{reason}' expected)")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
