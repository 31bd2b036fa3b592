#!/usr/bin/env python3
"""Damaged-layout test of scripts/eco_layers.py"""

import argparse
import subprocess
import sys
from pathlib import Path

HEAD = """VERSION 5.8 ;
DESIGN sample ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - tie_high sg13g2_tiehi + FIXED ( 0 0 ) FS ;
    - tie_low sg13g2_tielo + FIXED ( 1920 0 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 9600 3780 ) + USE POWER ;
END SPECIALNETS
"""

BIT_BASE = """    - bit ( tie_high L_HI ) ( load A ) + USE SIGNAL
      + ROUTED Metal3 ( 1440 1260 ) ( 90000 * )
      NEW Metal2 ( 1440 1260 ) Via2_YX
      NEW Metal1 ( 1440 1260 ) Via1_YY ;
"""

BIT_ECO = """    - bit ( tie_low L_LO ) ( load A ) + USE SIGNAL
      + ROUTED Metal3 ( 1440 1260 ) ( 90000 * )
      NEW Metal2 ( 1440 1260 ) Via2_YX
      NEW Metal2 ( 1440 1260 ) ( 3360 * )
      NEW Metal2 ( 3360 1260 ) ( * 2940 )
      NEW Metal1 ( 3360 2940 ) Via1_XY ;
"""

HELD = """    - held ( gate Y ) ( load B ) + USE SIGNAL
      + ROUTED Metal4 ( 5000 5000 ) ( * 50000 ) ;
"""


def write_def(path, nets, special="VDD"):
    text = HEAD.replace("- VDD", f"- {special}") + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n"
    path.write_text(text)


def run_check(work, name, eco_nets, special="VDD"):
    base = work / "base.def"
    eco = work / f"{name}.def"
    moves = work / "moves.tsv"
    write_def(base, [BIT_BASE, HELD])
    write_def(eco, eco_nets, special)
    moves.write_text("net\told_cell\told_pin\tnew_cell\tnew_pin\nbit\ttie_high\tL_HI\ttie_low\tL_LO\n")
    run = subprocess.run([sys.executable, "scripts/eco_layers.py", "--base", str(base), "--eco", str(eco),
                          "--revision-moves", str(moves), "--report", str(work / f"{name}.rpt")],
                         capture_output=True, text=True)
    last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "(no output)"
    print(f"  exit {run.returncode}: {last}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/test_own_checks/eco_layers")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    cases = [
        ("clean", "a revision stub on Metal1, Via1 and Metal2", [BIT_ECO, HELD], "VDD", 0, "eco layers: PASS"),
        ("via2", "a revision bit that also lost its Via2", [BIT_ECO.replace("      NEW Metal2 ( 1440 1260 ) Via2_YX\n", ""),
                                                             HELD], "VDD", 1, "revision net bit changed on Metal3, Via2"),
        ("held", "a held net moved by the router", [BIT_ECO, HELD.replace("50000", "60000")], "VDD", 1,
         "net held changed its wires"),
        ("supply", "changed supply wiring", [BIT_ECO, HELD], "VDD2", 1, "the supply wiring (SPECIALNETS) changed"),
    ]
    for name, what, nets, special, status, words in cases:
        print(f"case {name}: {what}")
        run = run_check(work, name, nets, special)
        if run.returncode == status and words in run.stdout:
            passed += 1
        else:
            print(f"test: case {name} expected exit {status} with '{words}'")
            failed += 1

    # A stub piece that the damage script draws on Metal3 must fail
    print("case stub_metal3: the revision stub's last piece moved onto Metal3")
    damage = subprocess.run([sys.executable, "scripts/eco_damage_stub.py", "--def", str(work / "clean.def"),
                             "--revision-moves", str(work / "moves.tsv"), "--out", str(work / "stub_metal3.def")],
                            capture_output=True, text=True)
    run = subprocess.run([sys.executable, "scripts/eco_layers.py", "--base", str(work / "base.def"),
                          "--eco", str(work / "stub_metal3.def"), "--revision-moves", str(work / "moves.tsv")],
                         capture_output=True, text=True)
    print(f"  exit {run.returncode}: {run.stdout.strip().splitlines()[-1] if run.stdout.strip() else '(no output)'}")
    if damage.returncode == 0 and run.returncode != 0 and "revision net bit changed on Metal3" in run.stdout:
        passed += 1
    else:
        print(f"test: the stub on Metal3 was not caught ({damage.stdout.strip() or 'no damage output'})")
        failed += 1

    # A missing layout must fail too
    print("case missing: a missing ECO layout")
    run = subprocess.run([sys.executable, "scripts/eco_layers.py", "--base", str(work / "base.def"),
                          "--eco", str(work / "missing.def"), "--revision-moves", str(work / "moves.tsv")],
                         capture_output=True, text=True)
    print(f"  exit {run.returncode}: {run.stdout.strip().splitlines()[-1] if run.stdout.strip() else '(no output)'}")
    if run.returncode != 0 and "unreadable input" in run.stdout:
        passed += 1
    else:
        print("test: the missing layout was not caught")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
