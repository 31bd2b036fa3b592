#!/usr/bin/env python3
"""Long-life derate of a block timing model"""

import argparse
import re
import sys

# Late and early factors of the long-life set-up: 5% OCV times the 6%
# end-of-life derate, and 5% OCV early. The model writer applies them to the
# setup and hold checks only, so the delay arcs get them here.
LATE = 1.05 * 1.06
EARLY = 0.95

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lib")
parser.add_argument("--corner", required=True, choices=["slow", "fast", "typ"])
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.lib) as handle:
    lines = handle.read().split("\n")

# Choose the factor of each arc by its timing type and the view's role
data_factor = {"slow": LATE, "fast": EARLY, "typ": 1.0}[args.corner]
factors = {"max_clock_tree_path": LATE, "min_clock_tree_path": EARLY} if args.corner != "typ" else {}
checks = ("setup", "hold", "recovery", "removal", "skew", "min_pulse_width", "minimum_period", "nochange")

timing_type = None
table = None
scaled = 0
out = []
for line in lines:
    stripped = line.strip()
    if stripped.startswith("timing()") or stripped.startswith("timing ()"):
        timing_type = "combinational"
    match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
    if match:
        timing_type = match.group(1)
    match = re.match(r"(cell_rise|cell_fall)\s*\(", stripped)
    if match:
        table = match.group(1)
    if table and stripped.startswith("values"):
        if timing_type is None or timing_type.startswith(checks):
            print(f"derate: a delay table under timing type {timing_type}", file=sys.stderr)
            sys.exit(1)
        factor = factors.get(timing_type, data_factor)
        numbers = re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", stripped[len("values"):])
        if not numbers:
            print(f"derate: no numbers in '{stripped}'", file=sys.stderr)
            sys.exit(1)
        body = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                      lambda value: f"{float(value.group(0)) * factor:.6g}", stripped[len("values"):])
        line = line[:len(line) - len(line.lstrip())] + "values" + body
        scaled += 1
    if table and stripped.startswith("}"):
        table = None
    out.append(line)

# Refuse a model with no delay arcs, which would pass underated
if scaled == 0:
    print(f"derate: no cell_rise or cell_fall table in {args.lib}", file=sys.stderr)
    sys.exit(1)

with open(args.output, "w") as handle:
    handle.write("\n".join(out))
print(f"derate: {scaled} delay tables of {args.lib} scaled for the {args.corner} view "
      f"(data {data_factor:.4f}, clock tree late {LATE:.4f}, early {EARLY:.2f})")
