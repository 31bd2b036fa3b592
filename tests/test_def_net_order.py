#!/usr/bin/env python3
# Tests of the DEF net order step

import argparse
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "def_net_order.py"

DEF = """VERSION 5.8 ;
DESIGN sample ;
NETS 2 ;
    - tie_low ( tie L_LO ) ( gate A ) ( gate B ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 2000 ) RECT ( -100 45 100 565 )
      NEW Metal3 ( 1000 2000 ) ( 3000 * )
      NEW Metal2 ( 3000 2000 ) ( * 5000 )
      NEW Metal2 ( 3000 2000 ) Via2_YX
      NEW Metal2 ( 1000 2000 ) Via2_YX
      NEW Metal1 ( 3000 5000 ) Via1_XY
      NEW Metal1 ( 1000 2000 ) Via1_XY ;
    - \\data[3] ( gate Y ) ( load A ) + USE SIGNAL
      + ROUTED Metal2 ( 4000 1000 ) ( * 2000 )
      NEW Metal1 ( 4000 1000 ) Via1_XY
      NEW Metal1 ( 4000 2000 ) Via1_XY ;
END NETS
END DESIGN
"""

SPEF_HEAD = """*SPEF "IEEE 1481-1998"
*DESIGN "sample"
*NAME_MAP
*1 tie_low
*2 data\\[3\\]
*3 tie
*4 gate
*5 load
"""

TIE_OPEN = """*D_NET *1 0.002
*CONN
*I *3:L_LO O
*I *4:A I
*I *4:B I
*RES
1 *3:L_LO *1:1 21.0
2 *4:A *1:2 20.0
3 *1:2 *4:B 20.0
*END
"""

TIE_WHOLE = """*D_NET *1 0.002
*CONN
*I *3:L_LO O
*I *4:A I
*I *4:B I
*RES
1 *3:L_LO *1:1 21.0
2 *1:1 *1:2 1.5
3 *4:A *1:2 20.0
4 *1:2 *4:B 20.0
*END
"""

DATA = """*D_NET *2 0.001
*CONN
*I *4:Y O
*I *5:A I
*RES
1 *4:Y *2:1 20.0
2 *2:1 *5:A 20.0
*END
"""


def run(work, name, spef_text, extra, def_text=DEF):
    """Run the step on a DEF and parasitics of the case, and return its exit status and output"""
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "in.def").write_text(def_text)
    (folder / "in.spef").write_text(spef_text)
    command = [sys.executable, str(SCRIPT), "--def", str(folder / "in.def"), "--spef", str(folder / "in.spef"),
               "--report", str(folder / "report.rpt")] + [part.replace("@", str(folder)) for part in extra]
    print(f"  run: {' '.join(command)}")
    result = subprocess.run(command, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).strip().splitlines()[-3:]:
        print(f"    {line}")
    return result.returncode, result.stdout, folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = 0

    def expect(name, condition):
        nonlocal failures
        print(f"{'PASS' if condition else 'FAIL'}  {name}")
        failures += 0 if condition else 1

    print("case: a tie net with its pin apart fails the check")
    status, output, _ = run(work, "open_check", SPEF_HEAD + TIE_OPEN + DATA, ["--check"])
    expect("open net fails the check", status == 1 and "open tie_low" in output)

    print("case: every net whole passes the check, a bracketed name included")
    status, output, _ = run(work, "whole_check", SPEF_HEAD + TIE_WHOLE + DATA, ["--check"])
    expect("whole nets pass", status == 0 and "PASS" in output)

    print("case: the open net is written in layer order, the other net as it was")
    status, output, folder = run(work, "reorder", SPEF_HEAD + TIE_OPEN + DATA, ["--out", "@/out.def"])
    written = (folder / "out.def").read_text() if (folder / "out.def").exists() else ""
    tie = written.split("- tie_low", 1)[-1].split(";", 1)[0]
    order = [line.split("NEW")[-1].split("ROUTED")[-1].split()[0:6] for line in tie.splitlines() if "(" in line
             and ("ROUTED" in line or "NEW" in line)]
    layers = [" ".join(part) for part in order]
    expected = ["Metal1 ( 3000 5000 ) Via1_XY", "Metal1 ( 1000 2000 ) Via1_XY", "Metal2 ( 1000 2000 ) RECT",
                "Metal2 ( 3000 2000 ) (", "Metal2 ( 3000 2000 ) Via2_YX", "Metal2 ( 1000 2000 ) Via2_YX",
                "Metal3 ( 1000 2000 ) ("]
    expect("layer order", status == 0 and layers == expected)
    expect("other net unchanged", "- \\data[3] ( gate Y ) ( load A ) + USE SIGNAL\n      + ROUTED Metal2 ( 4000 1000 ) ( * 2000 )"
           in written)
    expect("same elements", sorted(DEF.split("- tie_low", 1)[1].split(";", 1)[0].replace("+ ROUTED", "NEW").split())
           == sorted(tie.replace("+ ROUTED", "NEW").split()))

    print("case: a net left out of the parasitics fails")
    status, output, _ = run(work, "missing", SPEF_HEAD + TIE_WHOLE, ["--check"])
    expect("missing net fails", status == 1 and "not extracted" in output)

    print("case: a resistor line that cannot be read stops the step")
    status, output, _ = run(work, "bad_line", SPEF_HEAD + TIE_WHOLE.replace("1 *3:L_LO *1:1 21.0", "1 *3:L_LO") + DATA,
                            ["--check"])
    expect("bad line is an error", status == 2)

    print("case: a DEF without nets stops the step")
    status, output, _ = run(work, "no_nets", SPEF_HEAD + TIE_WHOLE + DATA, ["--check"], def_text="VERSION 5.8 ;\n")
    expect("no nets is an error", status == 2)

    print(f"{failures} of 6 cases failed" if failures else "all cases passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
