#!/usr/bin/env python3
# SRAM read clock terms

import argparse
import re
import sys

SRAM = re.compile(r"ram\.memory|u_macro|memory\.memory")
ARRIVAL = re.compile(r"(-?\d+\.\d+)\s+[\^v]\s")


def read_path(block, period):
    """Launch and capture clock arrivals, CRPR and slack of one full-clock path report."""
    edges = 0
    launch = capture = crpr = slack = None
    for line in block.splitlines():
        if re.search(r"clock clk \((rise|fall) edge\)", line):
            edges += 1
        arrival = ARRIVAL.search(line)
        if edges == 1 and re.search(r"/[AB]_CLK \(", line) and arrival:
            launch = float(arrival.group(1))
        if edges == 2 and re.search(r"/CLK \(", line) and arrival:
            capture = float(arrival.group(1)) - period
        if "clock reconvergence pessimism" in line:
            crpr = float(line.split()[0])
        if line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
            slack = float(line.split()[0])
    return launch, capture, crpr, slack


def main():
    parser = argparse.ArgumentParser(description="Clock term of each SRAM port's worst read in a grade_paths.tcl path report.")
    parser.add_argument("paths", help="the .paths file that scripts/grade_paths.tcl writes beside its report")
    parser.add_argument("--period", type=float, required=True, help="clk period of the run, ns")
    args = parser.parse_args()

    seen = set()
    errors = 0
    print(f"sram_terms: reading {args.paths} at clk {args.period} ns")
    for block in open(args.paths).read().split("Startpoint: ")[1:]:
        start = block.split()[0]
        port = re.search(r"/([AB])_DOUT", block)
        if not SRAM.search(start) or not port or (start, port.group(1)) in seen:
            continue
        seen.add((start, port.group(1)))
        launch, capture, crpr, slack = read_path(block, args.period)
        if None in (launch, capture, crpr, slack):
            print(f"sram_terms: ERROR: {start} port {port.group(1)}: a clock arrival, CRPR or slack is missing")
            errors += 1
            continue
        term = capture - launch + crpr
        print(f"{start:44s} {port.group(1)} launch {launch:.3f} capture {capture:.3f} crpr {crpr:.3f} "
              f"term {term:+.3f} slack {slack:+.3f}")
    if not seen or errors:
        print(f"sram_terms: FAIL, {len(seen)} SRAM ports found, {errors} unread")
        return 1
    print(f"sram_terms: {len(seen)} SRAM ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
