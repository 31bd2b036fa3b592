#!/usr/bin/env python3
"""Damaged-constraints test of scripts/clock_slew.tcl"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

DAMAGE = "\n# Damage for the test\nset_driving_cell -lib_cell sg13g2_buf_1 [get_ports {clk clk_reg ssr_clk}]\n" \
    "set_load 50 [get_ports {clk clk_reg ssr_clk}]\n"


def run_check(def_file, sdc_dir, report, openroad):
    env = dict(os.environ, CLOCK_SLEW_DEF=str(def_file), CLOCK_SLEW_SDC_DIR=str(sdc_dir), CLOCK_SLEW_REPORT=str(report))
    run = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "scripts/clock_slew.tcl"], env=env,
                         capture_output=True, text=True)
    for line in run.stdout.splitlines():
        if re.match(r"clock_slew: (\w+ \w+ worst|PASS|FAIL)", line):
            print(f"  {line}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--work", default="build/test_own_checks/clock_slew")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    def_file = args.def_file or next((path for path in ("build/pnr/final.def", "build/pnr/cts.def")
                                      if Path(path).is_file()), "build/pnr/final.def")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    # Copy the constraints, with the long-life fragment that they source from beside them
    sdc_dir = work / "constraints"
    shutil.rmtree(sdc_dir, ignore_errors=True)
    shutil.copytree("constraints", sdc_dir)
    shutil.rmtree(work / "build", ignore_errors=True)
    shutil.copytree("build/longlife", work / "build" / "longlife")
    print(f"damage: a weak driver and 50 pF on the clock ports in copies of both mode SDCs, on {def_file}")
    for mode in ("func", "shift"):
        with open(sdc_dir / f"ondes_plx_{mode}.sdc", "a") as stream:
            stream.write(DAMAGE)

    # The damaged run must fail, with the slew of the damage at every mode and corner
    report = work / "damaged.rpt"
    run = run_check(def_file, sdc_dir, report, args.openroad)
    worst = [float(value) for value in re.findall(r"^clock_slew: \w+ \w+ worst (\S+) ns", run.stdout, re.M)]
    if run.returncode != 0 and len(worst) == 6 and min(worst) >= 5.0:
        passed += 1
    else:
        print(f"test: the damaged transition was not caught at every mode and corner ({worst})")
        failed += 1

    # A missing layout must fail too
    print("damage: point the check at a missing layout")
    run = run_check(work / "missing.def", "constraints", work / "missing.rpt", args.openroad)
    if run.returncode != 0 and "not run" in run.stdout:
        passed += 1
    else:
        print("test: the missing layout was not caught")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
