#!/usr/bin/env python3
"""Damaged-input test of scripts/lef_pins.py"""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    return match.start(), match.end()


def damage_removed(text):
    print("damage: remove the pin scan_out[1]")
    start, end = pin_block(text, "scan_out[1]")
    return text[:start] + text[end:], 1, "removed scan_out[1]"


def damage_added(text):
    print("damage: add a copy of clk as clk_spare")
    start, end = pin_block(text, "clk")
    copy = text[start:end].replace("PIN clk\n", "PIN clk_spare\n").replace("END clk\n", "END clk_spare\n")
    return text[:end] + copy + text[end:], 1, "added clk_spare"


def damage_moved(text):
    print("damage: move the pin clk by one track")
    start, end = pin_block(text, "clk")
    def shift(found):
        x0, y0, x1, y1 = (float(value) for value in found.groups())
        return f"RECT  {x0 + 0.48:.2f} {y0:.2f} {x1 + 0.48:.2f} {y1:.2f} ;"

    block = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shift, text[start:end], count=1)
    return text[:start] + block + text[end:], 1, "shape of clk"


def damage_layer(text):
    print("damage: put the pin rst_n on Metal3")
    start, end = pin_block(text, "rst_n")
    block = re.sub(r"(PORT\s+LAYER )Metal2", r"\1Metal3", text[start:end])
    return text[:start] + block + text[end:], 1, "layer of rst_n"


def damage_direction(text):
    print("damage: turn the pin ssr_ready into an input")
    start, end = pin_block(text, "ssr_ready")
    block = text[start:end].replace("DIRECTION OUTPUT", "DIRECTION INPUT")
    return text[:start] + block + text[end:], 1, "direction of ssr_ready"


def damage_cut(text):
    print("damage: cut the LEF off before the end of its macro")
    return text[:text.index("  PIN clk\n") + 40], 1, "could not be read"


def antenna_only(text):
    print("change: double the gate area of clk, which must be listed and pass")
    start, end = pin_block(text, "clk")
    block = re.sub(r"ANTENNAGATEAREA (\S+)", lambda found: f"ANTENNAGATEAREA {2 * float(found.group(1)):.6f}",
                   text[start:end])
    return text[:start] + block + text[end:], 0, "antenna of clk: ANTENNAGATEAREA/OXIDE1 "


def unchanged(text):
    print("change: none, which must pass")
    return text, 0, "PASS, "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="build/views/ondes_plx.lef")
    parser.add_argument("--work", default="build/test_own_checks/lef_pins")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(args.lef).read_text()
    print(f"test: changing copies of {args.lef}")

    # Write the table of the good LEF, which each copy is compared with
    table = work / "reference.tsv"
    run = subprocess.run([sys.executable, "scripts/lef_pins.py", "table", args.lef, "--origin", args.lef,
                          "-o", str(table)], capture_output=True, text=True)
    print(f"  {run.stdout.strip()}")
    if run.returncode != 0:
        print("test: the table of the good LEF was not written")
        print("0 passed, 1 failed")
        return 1

    # Each damaged copy must fail for the damage made, and the others pass
    passed = failed = 0
    for change in (damage_removed, damage_added, damage_moved, damage_layer, damage_direction, damage_cut,
                   antenna_only, unchanged):
        changed, expected, reason = change(text)
        path = work / f"{change.__name__}.lef"
        path.write_text(changed)
        run = subprocess.run([sys.executable, "scripts/lef_pins.py", "compare", str(table), str(path),
                              "--report", str(work / f"{change.__name__}.rpt")], capture_output=True, text=True)
        print(f"  exit {run.returncode}: {run.stdout.strip().splitlines()[-2]}")
        if run.returncode == expected and reason in run.stdout:
            passed += 1
        else:
            print(f"test: {change.__name__} gave exit {run.returncode} ('{reason}' and exit {expected} expected)")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
