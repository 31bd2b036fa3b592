#!/usr/bin/env python3
"""Damaged-layout test of scripts/tm2_spacing.py"""

import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

TOPMETAL2 = (134, 0)


def add_pair(layout, top, x, y):
    """A 10 um wide line and a 2 um line 3 um beside it, side by side for 80 um."""
    index = layout.layer(*TOPMETAL2)
    top.shapes(index).insert(kdb.DBox(x, y, x + 10.0, y + 100.0))
    top.shapes(index).insert(kdb.DBox(x + 13.0, y + 10.0, x + 15.0, y + 90.0))


def run_check(gds, report):
    run = subprocess.run([sys.executable, "scripts/tm2_spacing.py", "--gds", str(gds), "--report", str(report)],
                         capture_output=True, text=True)
    last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "(no output)"
    print(f"  exit {run.returncode}: {last}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default="build/pnr/ondes_plx.gds")
    parser.add_argument("--work", default="build/test_own_checks/tm2_spacing")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    # Add a violating pair to a copy of the layout, or to an empty one until the layout exists
    layout = kdb.Layout()
    if Path(args.gds).is_file():
        print(f"damage: add a close pair of TopMetal2 lines to a copy of {args.gds}")
        layout.read(args.gds)
        top = layout.top_cell()
        box = top.dbbox()
        add_pair(layout, top, box.left + 10.0, box.bottom + 10.0)
    else:
        print(f"damage: {args.gds} does not exist yet, so a made-up layout holds the close pair")
        layout.dbu = 0.001
        top = layout.create_cell("tm2_sample")
        add_pair(layout, top, 0.0, 0.0)
    damaged = work / "damaged.gds"
    layout.write(str(damaged))
    run = run_check(damaged, work / "damaged.rpt")
    if run.returncode != 0 and "violations 1" in run.stdout:
        passed += 1
    else:
        print("test: the close pair was not caught")
        failed += 1

    # A missing layout must fail too
    print("damage: point the check at a missing layout")
    run = run_check(work / "missing.gds", work / "missing.rpt")
    if run.returncode != 0 and "could not be read" in run.stdout:
        passed += 1
    else:
        print("test: the missing layout was not caught")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
