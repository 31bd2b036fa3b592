#!/usr/bin/env python3
"""Damaged-layout test of scripts/cell_split.py"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# One cell of each kind that the flow makes, and two fill cells
SAMPLE_DEF = """VERSION 5.8 ;
DESIGN split_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 14 ;
    - _1234_ sg13g2_nand2_1 + PLACED ( 1000 3780 ) N ;
    - detect.state[0]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 2000 3780 ) N ;
    - detect.gate.gate_cell sg13g2_slgcp_1 + PLACED ( 9000 3780 ) N ;
    - clkbuf_leaf_0_clk sg13g2_buf_8 + PLACED ( 1000 7560 ) FS ;
    - rebuffer12 sg13g2_inv_2 + PLACED ( 4000 7560 ) FS ;
    - remap7 sg13g2_xnor2_1 + PLACED ( 6000 7560 ) FS ;
    - input3 sg13g2_buf_1 + PLACED ( 8000 7560 ) FS ;
    - fanout9 sg13g2_buf_2 + PLACED ( 10000 7560 ) FS ;
    - hold4 sg13g2_dlygate4sd3_1 + PLACED ( 1000 11340 ) N ;
    - detect.state[0]$_DFF_P__17 sg13g2_tiehi + PLACED ( 6000 11340 ) N ;
    - ANTENNA_2 sg13g2_antennanp + PLACED ( 8000 11340 ) N ;
    - scan_lockup_0_1 sg13g2_dllrq_1 + PLACED ( 10000 11340 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 20000 3780 ) N ;
    - FILLER_0_2 sg13g2_decap_4 + PLACED ( 21000 3780 ) N ;
END COMPONENTS
END DESIGN
"""


def damage_name(text):
    print("damage: give a buffer a name that no flow step uses")
    return text.replace("- fanout9 sg13g2_buf_2", "- mystery9 sg13g2_buf_2"), "no kind for mystery9"


def damage_master(text):
    print("damage: put a NAND gate into the clock tree")
    return text.replace("- clkbuf_leaf_0_clk sg13g2_buf_8", "- clkbuf_leaf_0_clk sg13g2_nand2_1"), \
        "no kind for clkbuf_leaf_0_clk"


def damage_unknown(text):
    print("damage: use a master that no LEF defines")
    return text.replace("sg13g2_xnor2_1", "sg13g2_xnor9_1"), "masters not in the LEF files"


def damage_unplaced(text):
    print("damage: leave a hold buffer unplaced")
    return text.replace("- hold4 sg13g2_dlygate4sd3_1 + PLACED ( 1000 11340 ) N", "- hold4 sg13g2_dlygate4sd3_1"), \
        "cells not placed"


def damage_cut(text):
    print("damage: cut the file off inside COMPONENTS")
    return text[:text.index("    - hold4")], "could not be read"


def run_check(def_file):
    run = subprocess.run([sys.executable, "scripts/cell_split.py", "--def", str(def_file)],
                         capture_output=True, text=True)
    last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "(no output)"
    print(f"  exit {run.returncode}: {last}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/test_own_checks/cell_split")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    # Split the clean sample first: twelve cells, the fill and decap cell left out
    good = work / "good.def"
    good.write_text(SAMPLE_DEF)
    print("test: clean sample")
    run = run_check(good)
    if run.returncode == 0 and re.search(r"placed cells .* 12 ", run.stdout):
        passed += 1
    else:
        print(run.stdout[-1500:])
        print("test: the clean sample was not split as laid out")
        failed += 1

    # Each damaged copy must fail, for the damage made
    for damage in (damage_name, damage_master, damage_unknown, damage_unplaced, damage_cut):
        text, reason = damage(SAMPLE_DEF)
        path = work / f"{damage.__name__}.def"
        path.write_text(text)
        run = run_check(path)
        if run.returncode != 0 and reason in run.stdout:
            passed += 1
        else:
            print(f"test: {damage.__name__} was not caught ('{reason}' expected)")
            failed += 1

    # Rename one hold buffer of the routed layout too, once it exists
    if Path(args.def_file).is_file():
        text = Path(args.def_file).read_text()
        match = re.search(r"^\s*- (hold\d+) ", text, re.M)
        if match:
            print(f"damage: rename {match.group(1)} of {args.def_file} to stray{match.group(1)}")
            path = work / "final_damaged.def"
            path.write_text(text[:match.start(1)] + "stray" + text[match.start(1):])
            run = run_check(path)
            if run.returncode != 0 and f"no kind for stray{match.group(1)}" in run.stdout:
                passed += 1
            else:
                print("test: the renamed buffer of the routed layout was not caught")
                failed += 1
        else:
            print(f"test: {args.def_file} has no hold buffer to rename")
            failed += 1
    else:
        print(f"test: {args.def_file} does not exist yet, only the sample was damaged")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
