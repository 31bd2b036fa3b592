#!/usr/bin/env python3
# Cell count of a flat netlist

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist, with and without buffers.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ondes_plx")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Take the top module's body
    body = re.search(r"^\s*module\s+\\?%s\b.*?^\s*endmodule" % re.escape(args.top), text, re.S | re.M)
    if not body:
        sys.exit(f"cell_count: no module {args.top} in {args.netlist}")

    # Count the instances by master
    masters = Counter()
    for line in body.group(0).splitlines():
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1

    # Sort them into kinds
    total = sum(masters.values())
    macros = sum(count for name, count in masters.items() if name.startswith("RM_"))
    buffers = sum(count for name, count in masters.items() if re.match(r"sg13g2_(buf|dlygate)", name))
    inverters = sum(count for name, count in masters.items() if name.startswith("sg13g2_inv"))
    ties = sum(count for name, count in masters.items() if name.startswith("sg13g2_tie"))
    registers = sum(count for name, count in masters.items() if re.match(r"sg13g2_s?df", name))
    physical = sum(count for name, count in masters.items()
                   if re.match(r"sg13g2_(fill|decap|antenna)", name))
    cells = total - macros - physical

    # Print the table
    rows = [
        ("standard cells", cells),
        ("buffers", buffers),
        ("cells without buffers", cells - buffers),
        ("ties", ties),
        ("logic cells (no buffers or ties)", cells - buffers - ties),
        ("inverters", inverters),
        ("registers", registers),
        ("macros", macros),
        ("fill, decap and antenna cells", physical),
    ]
    print(f"# {args.netlist}")
    for label, value in rows:
        print(f"{label:34s} {value:8d}")


if __name__ == "__main__":
    main()
