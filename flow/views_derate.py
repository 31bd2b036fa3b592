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
CHECKS = ("setup", "hold", "recovery", "removal", "skew", "min_pulse_width", "minimum_period", "nochange")
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lib")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.lib) as handle:
    lines = handle.read().split("\n")

# Scale each delay table by the side that its group stands for
# The model gives every clock-to-output arc twice, the early one marked by an
# sdf_cond, and a timer takes the larger for setup and the smaller for hold.
pin = None
group = None
sides = {}
scaled = {"early": 0, "late": 0}
out = []
for line in lines:
    stripped = line.strip()
    match = re.match(r"pin\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
    if match:
        pin = match.group(1)
    if re.match(r"timing\s*\(\s*\)", stripped):
        group = {"type": "combinational", "related": "", "early": False, "tables": 0}
    elif group is not None:
        match = re.match(r"(timing_type|related_pin|sdf_cond)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
        if match:
            if group["tables"]:
                sys.exit(f"derate: {pin}: {match.group(1)} after the tables of its group")
            key, value = match.groups()
            if key == "timing_type":
                group["type"] = value
            elif key == "related_pin":
                group["related"] = value
            else:
                group["early"] = True
        if re.match(r"(cell_rise|cell_fall)\s*\(", stripped):
            if group["type"].startswith(CHECKS):
                sys.exit(f"derate: {pin}: a delay table under timing type {group['type']}")
            if group["type"] == "min_clock_tree_path":
                side = "early"
            elif group["type"] == "max_clock_tree_path":
                side = "late"
            else:
                side = "early" if group["early"] else "late"
                if group["tables"] == 0:
                    sides.setdefault((pin, group["related"], group["type"]), set()).add(side)
            group["tables"] += 1
            group["side"] = side
        # Scale every row of the table, which runs on over several lines
        if stripped.startswith("values") and group.get("side"):
            group["rows"] = True
            scaled[group["side"]] += 1
        if group.get("rows"):
            factor = LATE if group["side"] == "late" else EARLY
            lead = line[:len(line) - len(line.lstrip())] + ("values" if stripped.startswith("values") else "")
            body = stripped[len("values"):] if stripped.startswith("values") else stripped
            if not NUMBER.search(body):
                sys.exit(f"derate: {pin}: no numbers in '{stripped}'")
            line = lead + NUMBER.sub(lambda value: f"{float(value.group(0)) * factor:.6g}", body)
            if stripped.endswith(");"):
                group["rows"] = False
        if stripped.startswith("}") and group.get("side"):
            group["side"] = None
    out.append(line)

# Refuse a model with no delay arcs, or with arcs that lack an early or a late twin
if not scaled["late"]:
    sys.exit(f"derate: no cell_rise or cell_fall table in {args.lib}")
lone = sorted(f"{pin} from {related} ({kind}): {' '.join(found)} only"
              for (pin, related, kind), found in sides.items() if len(found) != 2)
if lone:
    sys.exit(f"derate: {len(lone)} arcs without both an early and a late group, such as {lone[0]}")

with open(args.output, "w") as handle:
    handle.write("\n".join(out))
print(f"derate: {scaled['late']} late tables times {LATE:.4f} and {scaled['early']} early tables times "
      f"{EARLY:.2f}, {len(sides)} arcs, {args.output}")
