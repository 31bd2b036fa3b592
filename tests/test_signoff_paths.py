#!/usr/bin/env python3
"""Damaged-report test of scripts/signoff_paths.py"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

# Two setup paths and one hold path, as the sign-off timer writes them
SETUP_REPORT = """Startpoint: bank.memory
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: bank.rdata[0]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

                                        5.0000   data required time
                                       -4.4911   data arrival time
-------------------------------------------------------------------------------------
                                        0.5089   slack (MET)


Startpoint: scan_in[0] (input port clocked by clk)
Endpoint: regs.range_win[3]$_DFFE_PP0P_
          (recovery check against rising-edge clock clk)
Path Group: asynchronous
Path Type: max

-------------------------------------------------------------------------------------
                                        2.5239   slack (MET)

"""
HOLD_REPORT = """Startpoint: former.phase[4]$_DFF_PP0_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: former.plot_azimuth[1]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: min

-------------------------------------------------------------------------------------
                                        0.0711   slack (MET)

"""


def lay_out(folder, modes=("func",), hold=True):
    shutil.rmtree(folder, ignore_errors=True)
    for mode in modes:
        slow = folder / "timing" / mode / "slow_1p08V_125C"
        fast = folder / "timing" / mode / "fast_1p32V_m40C"
        slow.mkdir(parents=True)
        fast.mkdir(parents=True)
        (slow / "setup.rpt").write_text(SETUP_REPORT)
        if hold:
            (fast / "hold.rpt").write_text(HOLD_REPORT)
    return folder


def damage_hold(folder):
    print("damage: leave out the fast corner's hold report")
    lay_out(folder, hold=False)
    return "report not found"


def damage_mode(folder):
    print("damage: name the mode folder funk")
    lay_out(folder)
    (folder / "timing" / "func").rename(folder / "timing" / "funk")
    return "mode func not found"


def damage_slack(folder):
    print("damage: cut the slack line off the first setup path")
    lay_out(folder)
    report = folder / "timing" / "func" / "slow_1p08V_125C" / "setup.rpt"
    report.write_text(report.read_text().replace("0.5089   slack (MET)", "", 1))
    return "has no slack line"


def damage_number(folder):
    print("damage: garble a slack figure")
    lay_out(folder)
    report = folder / "timing" / "func" / "fast_1p32V_m40C" / "hold.rpt"
    report.write_text(report.read_text().replace("0.0711   slack", "0.07x1   slack"))
    return "unparsed slack line"


def damage_empty(folder):
    print("damage: empty the setup report")
    lay_out(folder)
    (folder / "timing" / "func" / "slow_1p08V_125C" / "setup.rpt").write_text("")
    return "no path"


def damage_shift(folder):
    print("damage: leave the fast corner out of the shift mode")
    lay_out(folder, modes=("func", "shift"))
    shutil.rmtree(folder / "timing" / "shift" / "fast_1p32V_m40C")
    return "corner folders"


def run_check(folder):
    run = subprocess.run([sys.executable, "scripts/signoff_paths.py", str(folder)], capture_output=True, text=True)
    messages = run.stderr.strip().splitlines() or ["(no message)"]
    last = next((line for line in messages if "ERROR" in line), messages[-1])
    print(f"  exit {run.returncode}: {last}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/test_own_checks/signoff_paths")
    parser.add_argument("--signoff-dir", default="build/signoff/ondes_plx")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    # Read the clean sample first, so that a failure below comes from the damage
    print("test: clean sample")
    run = run_check(lay_out(work / "clean", modes=("func", "shift")))
    if run.returncode == 0 and "+0.509" in run.stdout and "recovery (asynchronous)" in run.stdout:
        passed += 1
    else:
        print(run.stdout[-1500:], run.stderr[-1500:])
        print("test: the clean sample was not read as written")
        failed += 1

    # Each damaged copy must fail, for the damage made
    for damage in (damage_hold, damage_mode, damage_slack, damage_number, damage_empty, damage_shift):
        folder = work / damage.__name__
        reason = damage(folder)
        run = run_check(folder)
        if run.returncode != 0 and reason in run.stderr:
            passed += 1
        else:
            print(f"test: {damage.__name__} was not caught ('{reason}' expected)")
            failed += 1

    # Damage a copy of the sign-off run's reports too, once they exist
    timing = Path(args.signoff_dir) / "timing"
    if timing.is_dir():
        print(f"damage: cut every slack line out of the hold reports of a copy of {timing}")
        copy = work / "signoff"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(timing, copy / "timing", ignore=lambda folder, names: [
            name for name in names if (Path(folder) / name).is_file() and name not in ("setup.rpt", "hold.rpt")])
        clean = run_check(copy)
        for report in (copy / "timing").glob("*/fast_*/hold.rpt"):
            report.write_text("\n".join(line for line in report.read_text().splitlines() if "slack (" not in line))
        run = run_check(copy)
        if clean.returncode == 0 and run.returncode != 0 and "has no slack line" in run.stderr:
            passed += 1
        else:
            print("test: the copy was not read, or its damage was not caught")
            failed += 1
    else:
        print(f"test: {timing} does not exist yet, only the sample was damaged")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
