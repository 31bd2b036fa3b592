#!/usr/bin/env python3
"""Damaged-views test of flow/views_check.py"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def damage_lef(text):
    print("damage: drop the LEF pin m_plot_tlast")
    text, count = re.subn(r"^  PIN m_plot_tlast\n.*?^  END m_plot_tlast\n", "", text, flags=re.S | re.M)
    assert count == 1
    print("damage: move the LEF pin clk 1 um east")
    pin = re.search(r"^  PIN clk\n.*?^  END clk\n", text, re.S | re.M)
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", pin.group(0))
    left, bottom, right, top = (float(value) for value in rect.groups())
    moved = pin.group(0).replace(rect.group(0), f"RECT {left + 1:g} {bottom:g} {right + 1:g} {top:g}")
    text = text.replace(pin.group(0), moved)
    print("damage: drop the OVERLAP outline")
    text, count = re.subn(r"^    LAYER OVERLAP ;\n(?:\s+RECT[^;]*;\n)+", "", text, flags=re.M)
    assert count == 1
    return text, ["lef: no OVERLAP outline", "m_plot_tlast is extra", "the LEF pin clk differs"]


def damage_verilog(text):
    print("damage: make test_mode an output in the netlist")
    text, count = re.subn(r"^(\s*)input test_mode;", r"\1output test_mode;", text, count=1, flags=re.M)
    assert count == 1
    return text, ["test_mode is output, the LEF has input"]


def damage_liberty(text):
    print("damage: rename the Liberty pin scan_en to scan_enable")
    text, count = re.subn(r'pin\("scan_en"\)', 'pin("scan_enable")', text, count=1)
    assert count == 1
    return text, ["scan_en is missing", "scan_enable is extra"]


def run_check(work, names, def_file):
    command = ["python3", "flow/views_check.py", "--def", def_file,
               "--lef", os.path.join(work, names["lef"]),
               "--verilog", os.path.join(work, names["verilog"]),
               "--lib", os.path.join(work, names["liberty"])]
    run = subprocess.run(command, capture_output=True, text=True)
    for line in run.stdout.splitlines():
        print(f"  {line}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    names = {"lef": "ondes_plx.lef", "verilog": "ondes_plx.v", "liberty": "ondes_plx_slow.lib"}
    passed, failed = 0, 0

    # Check the undamaged copies first
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    for name in names.values():
        shutil.copy(os.path.join(args.views, name), os.path.join(args.work, name))
    print("test: the check on undamaged copies")
    if run_check(args.work, names, args.def_file).returncode == 0:
        passed += 1
    else:
        print("test: the check failed on undamaged views")
        failed += 1

    # Damage every view and run the check again
    expected = []
    for kind, damage in (("lef", damage_lef), ("verilog", damage_verilog), ("liberty", damage_liberty)):
        path = os.path.join(args.work, names[kind])
        with open(path) as source:
            text, messages = damage(source.read())
        with open(path, "w") as target:
            target.write(text)
        expected.extend(messages)
    print("test: the check on damaged copies")
    run = run_check(args.work, names, args.def_file)
    problems = []
    if run.returncode == 0:
        problems.append("the check exited 0 on damaged views")
    for message in expected:
        if message not in run.stdout:
            problems.append(f"the check did not report '{message}'")
    for problem in problems:
        print(f"test: {problem}")
    if problems:
        failed += 1
    else:
        passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
