#!/usr/bin/env python3
"""Damaged-layout test of scripts/clock_trunks.py"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Two buffers in a row from the clk port, each stacked up from its pin to Metal4 and Metal5
# The trunk ends in a 10 nm default-width stub inside its own wide wire, which is drawn at rule width.
GOOD_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - root_buffer sg13g2_buf_8 + PLACED ( 50000 100000 ) N ;
    - leaf_buffer sg13g2_buf_8 + PLACED ( 120000 100000 ) N ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 160000 100000 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 160000 110000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 101680 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( root_buffer A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal4 ( 100 101680 ) ( 51000 * )
      NEW Metal1 ( 51000 101680 ) Via1_XX Via2_XX Via3_XX ;
    - trunk ( root_buffer X ) ( leaf_buffer A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal1 ( 55600 101680 ) Via1_XX Via2_XX Via3_XX
      NEW Metal4 ( 55600 101680 ) Via4_XX
      NEW Metal5 ( 55600 101680 ) ( 121000 * )
      NEW Metal5 TAPER ( 121000 101680 ) ( 121010 * )
      NEW Metal4 ( 121000 101680 ) Via4_XX
      NEW Metal1 ( 121000 101680 ) Via1_XX Via2_XX Via3_XX ;
    - leaf ( leaf_buffer X ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
"""


def damage_layer(text):
    print("damage: move the trunk's Metal5 run to Metal2")
    return text.replace("NEW Metal5 ( 55600 101680 ) ( 121000 * )", "NEW Metal2 ( 55600 101680 ) ( 121000 * )"), \
        "Metal2 wire"


def damage_rule(text):
    print("damage: take the rule off the trunk net")
    return text.replace("( leaf_buffer A ) + USE CLOCK + NONDEFAULTRULE clock_trunk", "( leaf_buffer A ) + USE CLOCK"), \
        "carries rule none"


def damage_width(text):
    print("damage: define the rule at the default Metal4 width")
    return text.replace("+ LAYER Metal4 WIDTH 400 SPACING 420", "+ LAYER Metal4 WIDTH 200 SPACING 420"), \
        "rule clock_trunk on Metal4"


def damage_taper(text):
    print("damage: leave a default-width Metal5 stub sticking out of the trunk")
    return text.replace("NEW Metal5 TAPER ( 121000 101680 ) ( 121010 * )", "NEW Metal5 TAPER ( 80000 101680 ) ( 80000 103000 )"), \
        "at default width (TAPER)"


def damage_cut(text):
    print("damage: cut the file off inside NETS")
    return text[:text.index("    - trunk")], "could not be read"


def run_check(def_file, report):
    run = subprocess.run([sys.executable, "scripts/clock_trunks.py", "--def", str(def_file), "--roots", "clk",
                          "--report", str(report)], capture_output=True, text=True)
    last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "(no output)"
    print(f"  exit {run.returncode}: {last}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/test_own_checks/clock_trunks")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    # Check the clean sample first, so that a failure below comes from the damage
    good = work / "good.def"
    good.write_text(GOOD_DEF)
    print("test: clean sample")
    run = run_check(good, work / "good.rpt")
    if run.returncode == 0:
        passed += 1
    else:
        print(run.stdout[-1500:])
        print("test: the check failed on the clean sample")
        failed += 1

    # Each damaged copy must fail, for the damage made
    for damage in (damage_layer, damage_rule, damage_width, damage_taper, damage_cut):
        text, reason = damage(GOOD_DEF)
        path = work / f"{damage.__name__}.def"
        path.write_text(text)
        run = run_check(path, work / f"{damage.__name__}.rpt")
        if run.returncode != 0 and reason in run.stdout:
            passed += 1
        else:
            print(f"test: {damage.__name__} was not caught ('{reason}' expected)")
            failed += 1

    # Damage the routed layout too, once it exists
    if Path(args.def_file).is_file():
        text = Path(args.def_file).read_text()
        port = re.search(r"^\s*- clk \+ NET (\S+)", text, re.M)
        net = port and re.search(r"^\s*- " + re.escape(port.group(1)) + r" \(.*?;", text, re.M | re.S)
        if net and " + NONDEFAULTRULE clock_trunk" in net.group(0):
            print(f"damage: take the rule off net {port.group(1)} of {args.def_file}")
            path = work / "final_damaged.def"
            path.write_text(text[:net.start()] + net.group(0).replace(" + NONDEFAULTRULE clock_trunk", "")
                            + text[net.end():])
            report = work / "final_damaged.rpt"
            run = run_check(path, report)
            if run.returncode != 0 and report.is_file() and "carries rule none" in report.read_text():
                passed += 1
            else:
                print("test: the rule taken off the routed layout was not caught")
                failed += 1
        else:
            print(f"test: the clk port's net in {args.def_file} has no rule, so it cannot be damaged")
            failed += 1
    else:
        print(f"test: {args.def_file} does not exist yet, only the sample was damaged")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
