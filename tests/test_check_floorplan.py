#!/usr/bin/env python3
"""Damaged-layout test of scripts/check_floorplan.tcl"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def damage_macro_orientation(text):
    match = re.search(r"^(\s*- \S+ RM_IHPSG13_2P_256x32_c2_bm_bist \+ \w+ \( -?\d+ -?\d+ \) )(\w+)", text, re.M)
    print(f"damage: turn {match.group(1).split()[1]} from {match.group(2)} to W (R90)")
    return text[:match.start(2)] + "W" + text[match.end(2):], "macro_orientation"


def damage_video_pin(text):
    die = [int(value) for value in re.search(r"DIEAREA([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    east = max(die[0::2])
    match = re.search(r"(- s_video_tdata\[0\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", text, re.S)
    print("damage: move s_video_tdata[0] to the east edge")
    return text[:match.start(2)] + str(east - 360) + text[match.end(2):], "pins_video"


def damage_scan_flop(text):
    match = re.search(r"^(\s*- )(\S+) sg13g2_s(df\w+) ", text, re.M)
    name = match.group(2)
    print(f"damage: make {name} a plain sg13g2_{match.group(3)}")
    text = text[:match.start(2)] + f"{name} sg13g2_{match.group(3)} " + text[match.end():]
    for pin in ("SCE", "SCD"):
        text = text.replace(f" ( {name} {pin} )", "")
    return text, "scan_flops"


def damage_halo(text):
    macro = re.search(r"^\s*- (\S+) RM_IHPSG13_1P_512x64_c2_bm_bist \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M)
    x, y = int(macro.group(2)), int(macro.group(3))
    cell = re.search(r"^(\s*- (\S+) sg13g2_\w+ \+ PLACED \( )(-?\d+ -?\d+)( \))", text, re.M)
    print(f"damage: move {cell.group(2)} 5 um west of {macro.group(1)}, into its halo")
    return text[:cell.start(3)] + f"{x - 5000 - (x - 5000) % 480} {y}" + text[cell.end(3):], "keepouts"


def damage_read_register(text):
    banks = re.findall(r"^\s*- (\S+) RM_IHPSG13_1P_512x64_c2_bm_bist ", text, re.M)
    for net in re.finditer(r"^\s*- \S+ \( (\S+) A_DOUT\[\d+\] \) \( (\S+) D \)", text, re.M):
        if net.group(1) in banks:
            register = net.group(2)
            break
    cell = re.search(r"^(\s*- " + re.escape(register) + r" \S+ \+ \w+ \( )(-?\d+)( -?\d+ \))", text, re.M)
    print(f"damage: move {register} 300 um along its row, away from its SRAM pin")
    return text[:cell.start(2)] + str(int(cell.group(2)) + 300000) + text[cell.end(2):], "read_registers"


def damage_routing_layers(settings):
    print("damage: let signals route up to TopMetal1")
    return re.sub(r"set max_routing_layer \S+", "set max_routing_layer TopMetal1", settings), "routing_layers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    # Make the damaged copy
    os.makedirs(args.work, exist_ok=True)
    with open(args.def_file) as source:
        text = source.read()
    with open(args.settings) as source:
        settings = source.read()
    expected = []
    for damage in (damage_macro_orientation, damage_video_pin, damage_scan_flop, damage_halo, damage_read_register):
        text, check = damage(text)
        expected.append(check)
    settings, check = damage_routing_layers(settings)
    expected.append(check)
    damaged_def = os.path.join(args.work, "place.def")
    damaged_settings = os.path.join(args.work, "settings.tcl")
    with open(damaged_def, "w") as target:
        target.write(text)
    with open(damaged_settings, "w") as target:
        target.write(settings)

    # Run the check on it
    env = dict(os.environ, CHECK_DEF=damaged_def, CHECK_SETTINGS=damaged_settings)
    run = subprocess.run([args.openroad, "-no_init", "-exit", "scripts/check_floorplan.tcl"],
                         env=env, capture_output=True, text=True)
    failed = set(re.findall(r"^FAIL (\w+):", run.stdout, re.M))
    for line in run.stdout.splitlines():
        if line.startswith(("PASS", "FAIL")):
            print(f"  {line}")

    # Pass only if the check failed, and on every damage
    problems = []
    if run.returncode == 0:
        problems.append("the check exited 0 on a damaged layout")
    for check in expected:
        if check not in failed:
            problems.append(f"the check did not fail {check}")
    for problem in problems:
        print(f"test: {problem}")
    passed = 0 if problems else 1
    print(f"{passed} passed, {1 - passed} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
