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
    print("damage: drop the Metal4 obstructions")
    text, count = re.subn(r"^    LAYER Metal4 ;\n(?:\s+RECT[^;]*;\n)+", "", text, flags=re.M)
    assert count == 1
    print("damage: put a Metal3 obstruction into the notch")
    text, count = re.subn(r"^(    LAYER Metal3 ;\n)", r"\1      RECT 2000 1200 2100 1300 ;\n", text, flags=re.M)
    assert count == 1
    print("damage: drop the gate area of s_video_tvalid")
    pin = re.search(r"^  PIN s_video_tvalid\n.*?^  END s_video_tvalid\n", text, re.S | re.M).group(0)
    text = text.replace(pin, re.sub(r"^\s*ANTENNAGATEAREA [^;]*;\n", "", pin, flags=re.M))
    return text, ["lef: no OVERLAP outline", "m_plot_tlast is extra", "the LEF pin clk differs",
                  "obs: Metal4 is used by the block but has no OBS", "notch: OBS on Metal3 reaches into the notch",
                  "antenna: input s_video_tvalid has no single gate area"]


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


def damage_shift_liberty(text):
    print("damage: drop the timing groups of scan_in[3] from the shift model")
    start = text.index('pin("scan_in[3]")')
    end = text.index("\n    }", start)
    body = text[start:end]
    kept = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", body, flags=re.S)
    assert kept != body
    return text[:start] + kept + text[end:], ["no scan_in[3] setup_rising arc", "no scan_in[3] hold_rising arc"]


def write_parasitics(work, slow_total):
    # Stand in for the corner files with one net each, the slow one at the given capacitance
    for corner, total in (("typ", 1.0), ("slow", slow_total)):
        with open(os.path.join(work, f"{corner}.spef"), "w") as target:
            target.write(f"*SPEF \"ieee 1481-1999\"\n*D_NET *1 {total}\n*END\n")


def run_check(work, names, options):
    command = ["python3", "flow/views_check.py", "--def", options.def_file, "--tech-lef", options.tech_lef,
               "--lef", os.path.join(work, names["lef"]),
               "--verilog", os.path.join(work, names["verilog"]),
               "--lib", os.path.join(work, names["liberty"]),
               "--lib", os.path.join(work, names["shift"]),
               "--shift-lib", os.path.join(work, names["shift"])]
    for lef in options.macro_lef:
        command += ["--macro-lef", lef]
    for corner, factor in (("typ", 1.0), ("slow", 1.12)):
        command += ["--spef-scale", f"{corner}={os.path.join(work, corner + '.spef')}={factor}"]
    run = subprocess.run(command, capture_output=True, text=True)
    for line in run.stdout.splitlines():
        print(f"  {line}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    args = parser.parse_args()
    names = {"lef": "ondes_plx.lef", "verilog": "ondes_plx.v", "liberty": "ondes_plx_func_slow.lib",
             "shift": "ondes_plx_shift_slow.lib"}
    passed, failed = 0, 0

    # Check the undamaged copies first
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    for name in names.values():
        shutil.copy(os.path.join(args.views, name), os.path.join(args.work, name))
    write_parasitics(args.work, 1.12)
    print("test: the check on undamaged copies")
    if run_check(args.work, names, args).returncode == 0:
        passed += 1
    else:
        print("test: the check failed on undamaged views")
        failed += 1

    # Damage every view and run the check again
    expected = []
    for kind, damage in (("lef", damage_lef), ("verilog", damage_verilog), ("liberty", damage_liberty),
                         ("shift", damage_shift_liberty)):
        path = os.path.join(args.work, names[kind])
        with open(path) as source:
            text, messages = damage(source.read())
        with open(path, "w") as target:
            target.write(text)
        expected.extend(messages)
    print("damage: give the slow parasitics the typical capacitance")
    write_parasitics(args.work, 1.0)
    expected.append("capacitance 1.0000 times the typical file, not 1.12")
    print("test: the check on damaged copies")
    run = run_check(args.work, names, args)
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
