#!/usr/bin/env python3
"""Broken-chain test of scripts/scan_shift.py"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_shift import read_chains  # noqa: E402


def run_check(netlist, scan, work):
    run = subprocess.run([sys.executable, "scripts/scan_shift.py", "--netlist", str(netlist), "--scan", str(scan),
                          "--work", str(work), "--report", str(work / "scan_shift.rpt")],
                         capture_output=True, text=True)
    for line in run.stdout.splitlines():
        if re.match(r"scan_shift: (chain \d|PASS|FAIL)", line):
            print(f"  {line}")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="stitched netlist (default: build/pnr/final.v, else build/pnr/stitch.v)")
    parser.add_argument("--scan", default="build/pnr/ondes_plx.scan")
    parser.add_argument("--work", default="build/test_own_checks/scan_shift")
    args = parser.parse_args()
    netlist = args.netlist or next((path for path in ("build/pnr/final.v", "build/pnr/stitch.v")
                                    if Path(path).is_file()), "build/pnr/final.v")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    chains = read_chains(args.scan)
    chain = chains[3]
    victim = chain["members"][len(chain["members"]) // 2].replace("\\", "")

    # Cut the scan input of a flip-flop in the middle of chain 3
    text = Path(netlist).read_text()
    instance = re.search(r"^\s*sg13g2_\w+\s+\\?" + re.escape(victim) + r"\s*\(.*?\);", text, re.M | re.S)
    if not instance or ".SCD(" not in instance.group(0):
        print(f"test: {victim} or its SCD pin is not in {netlist}")
        print("0 passed, 1 failed")
        return 1
    print(f"damage: tie SCD of {victim} ({chain['name']}) low in a copy of {netlist}")
    cut = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", instance.group(0))
    damaged = work / "cut.v"
    damaged.write_text(text[:instance.start()] + cut + text[instance.end():])
    run = run_check(damaged, args.scan, work / "cut")
    if run.returncode != 0 and re.search(r"chain 3 FAIL", run.stdout):
        passed += 1
    else:
        print("test: the cut chain was not caught")
        failed += 1

    # Drop a flip-flop from the definitions, so that the chain's length is wrong
    scan_text = Path(args.scan).read_text()
    entry = re.search(r"^\s*" + re.escape(chain["members"][1]) + r" \(.*$\n", scan_text, re.M)
    print(f"damage: drop {chain['members'][1]} from {chain['name']} in a copy of {args.scan}")
    short = work / "short.scan"
    short.write_text(scan_text[:entry.start()] + scan_text[entry.end():])
    run = run_check(netlist, short, work / "short")
    if run.returncode != 0 and re.search(r"chain 3 FAIL", run.stdout):
        passed += 1
    else:
        print("test: the wrong length was not caught")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
