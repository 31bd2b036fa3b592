#!/usr/bin/env python3
"""Corner parasitics from the nominal extraction"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("spef")
parser.add_argument("--corner", required=True)
parser.add_argument("--cap-scale", type=float, required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()


def scaled(value):
    return f"{float(value) * args.cap_scale:.6g}"


nets, capacitors = 0, 0
section = None
header = True
with open(args.spef) as source, open(args.output, "w") as target:
    for line in source:
        # Note the factor once, ahead of the units
        if header and line.startswith("*T_UNIT"):
            target.write(f"// {args.corner} corner: wire capacitance {args.cap_scale:g} times the nominal "
                         f"extraction, resistance nominal, written by views_spef.py\n")
            header = False

        if line.startswith("*D_NET"):
            fields = line.split()
            fields[2] = scaled(fields[2])
            line = " ".join(fields) + "\n"
            nets += 1
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith(("*RES", "*CONN", "*END", "*INDUC")):
            section = None
        elif section == "cap" and line.strip():
            fields = line.split()
            if len(fields) not in (3, 4) or not re.match(r"^[-+.\deE]+$", fields[-1]):
                sys.exit(f"views_spef: cannot read the capacitor '{line.strip()}'")
            fields[-1] = scaled(fields[-1])
            line = " ".join(fields) + "\n"
            capacitors += 1
        target.write(line)

# Refuse a file with nothing scaled, which would pass as nominal
if nets == 0 or capacitors == 0:
    sys.exit(f"views_spef: no nets or capacitors in {args.spef}")
print(f"views_spef: {args.corner}, {nets} nets and {capacitors} capacitors times {args.cap_scale:g}, {args.output}")
