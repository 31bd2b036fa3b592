#!/usr/bin/env python3
"""Damaged-input test of scripts/grid_current.py"""

import argparse
import subprocess
import sys
from pathlib import Path

# A Metal1 rail, a Metal2 strap across it and a five-cut via between them
SAMPLE_DEF = """VERSION 5.8 ;
DESIGN grid_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via1_sample + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 5 ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) via1_sample ;
END SPECIALNETS
END DESIGN
"""
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
SAMPLE_ROWS = ["Metal1,10.0000,10.0000,Metal1,50.0000,10.0000,1.000e-04",
               "Metal1,50.0000,10.0000,Metal2,50.0000,10.0000,5.000e-04",
               "Metal2,50.0000,10.0000,Metal2,50.0000,90.0000,5.000e-04"]


def damage_current(rows):
    print("damage: put 1 mA through the 0.44 um rail (2.3 mA/um)")
    return [HEADER, rows[0].replace("1.000e-04", "1.000e-03")] + rows[1:], "over 70%"


def damage_via(rows):
    print("damage: put 2 mA through the five-cut via (0.4 mA a cut)")
    return [HEADER, rows[0], rows[1].replace("5.000e-04", "2.000e-03"), rows[2]], "over 70%"


def damage_row(rows):
    print("damage: cut a row short")
    return [HEADER, rows[0], "Metal1,50.0000,10.0000"] + rows[2:], "unparsed row"


def damage_header(rows):
    print("damage: drop the header")
    return rows, "header"


def damage_empty(rows):
    print("damage: leave only the header")
    return [HEADER], "no rows"


def run_check(ir_dir, def_file, report):
    run = subprocess.run([sys.executable, "scripts/grid_current.py", "--ir-dir", str(ir_dir), "--nets", "VDD",
                          "--def", str(def_file), "--report", str(report)], capture_output=True, text=True)
    last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "(no output)"
    print(f"  exit {run.returncode}: {last}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/test_own_checks/grid_current")
    parser.add_argument("--ir-dir", default="build/signoff/ondes_plx/ir")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sample_def = work / "sample.def"
    sample_def.write_text(SAMPLE_DEF)
    passed = failed = 0

    # Check the clean sample first
    print("test: clean sample")
    clean = work / "clean"
    clean.mkdir(exist_ok=True)
    (clean / "VDD.current.csv").write_text("\n".join([HEADER] + SAMPLE_ROWS) + "\n")
    run = run_check(clean, sample_def, work / "clean.rpt")
    if run.returncode == 0:
        passed += 1
    else:
        print(run.stdout[-1500:])
        print("test: the check failed on the clean sample")
        failed += 1

    # Each damaged copy must fail, for the damage made
    for damage in (damage_current, damage_via, damage_row, damage_header, damage_empty):
        rows, reason = damage(list(SAMPLE_ROWS))
        folder = work / damage.__name__
        folder.mkdir(exist_ok=True)
        (folder / "VDD.current.csv").write_text("\n".join(rows) + "\n")
        run = run_check(folder, sample_def, work / f"{damage.__name__}.rpt")
        if run.returncode != 0 and reason in run.stdout:
            passed += 1
        else:
            print(f"test: {damage.__name__} was not caught ('{reason}' expected)")
            failed += 1

    # Damage sign-off's own current file too, once it exists
    real = Path(args.ir_dir) / "VDD.current.csv"
    if real.is_file() and Path(args.def_file).is_file():
        print(f"damage: put 10 mA through the first Metal1 segment of {real}")
        folder = work / "signoff"
        folder.mkdir(exist_ok=True)
        lines = real.read_text().splitlines()
        for number, line in enumerate(lines[1:], start=1):
            fields = line.split(",")
            if fields[0] == fields[3] == "Metal1" and float(fields[6]) != 0:
                fields[6] = "1.000e-02"
                lines[number] = ",".join(fields)
                break
        (folder / "VDD.current.csv").write_text("\n".join(lines) + "\n")
        run = run_check(folder, args.def_file, work / "signoff.rpt")
        if run.returncode != 0:
            passed += 1
        else:
            print("test: the 10 mA segment was not caught")
            failed += 1
    else:
        print(f"test: {real} does not exist yet, only the sample was damaged")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
