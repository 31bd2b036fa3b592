#!/usr/bin/env python3
# Design description of a speed grade

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description to start from, such as design.json")
    parser.add_argument("--period", type=float, required=True, help="clk period of the grade, in ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    design = json.loads(Path(args.design).read_text())

    # Set clk to the grade's period and clk_reg to twice it
    # clk_reg is clk divided by two outside the block, and the bench derives it from clk the same way.
    periods = {"clk": args.period, "clk_reg": round(2 * args.period, 6)}
    ports = [clock["port"] for clock in design["clocks"]]
    if ports[0] != "clk" or sorted(ports) != ["clk", "clk_reg", "ssr_clk"]:
        raise SystemExit(f"grade_design: expected the clocks clk, clk_reg and ssr_clk with clk first, found {ports}")
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]

    # Check that every named file is there from the project root
    bench = design["bench"]
    named = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]
    named += [path for path in (design["spec"], design["model"], design["flow"]["config"]) if path]
    named += design["flow"]["sdc"]
    for path in named:
        if not Path(path).exists():
            raise SystemExit(f"grade_design: {path} is missing")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    shown = ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in design["clocks"])
    print(f"grade_design: {args.out} with {shown}")


if __name__ == "__main__":
    main()
