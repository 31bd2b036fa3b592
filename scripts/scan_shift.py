#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from layout_views import KIT_REF, Unreadable

SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_256x64_c2_bm_bist.v"]
FLOP = re.compile(r"^sg13g2_s?df")
CHAINS = 8


def read_chains(path):
    """Chains from a DEF SCANCHAINS file: start and stop ports and the ordered instances."""
    if not Path(path).is_file():
        raise Unreadable(f"{path}: scan chain file not found")
    text = "\n".join(line.split("#", 1)[0] for line in Path(path).read_text().splitlines())
    section = re.search(r"^\s*SCANCHAINS\s+(\d+)\s*;(.*?)^\s*END SCANCHAINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no SCANCHAINS section")
    chains = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        name = re.match(r"- (\S+)", statement)
        start = re.search(r"\+ START PIN (\S+)", statement)
        stop = re.search(r"\+ STOP PIN (\S+)", statement)
        if not (name and start and stop):
            raise Unreadable(f"{path}: chain without a name, START PIN or STOP PIN: '{statement[:80]}'")
        members = []
        for part in re.findall(r"\+ (?:ORDERED|FLOATING) (.*?)(?= \+ |$)", statement):
            members += [entry[0] for entry in re.findall(r"(\S+)((?: \( \S+ \S+ \))+)", part)]
        chains.append({"name": name.group(1), "start": start.group(1), "stop": stop.group(1), "members": members})
    if len(chains) != int(section.group(1)):
        raise Unreadable(f"{path}: SCANCHAINS declares {section.group(1)}, {len(chains)} read")
    return chains


def read_masters(path):
    """Instance name to master from a flat structural netlist."""
    if not Path(path).is_file():
        raise Unreadable(f"{path}: netlist not found")
    masters = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w\S*)\s*\(", Path(path).read_text(), re.M):
        masters[match.group(2).lstrip("\\")] = match.group(1)
    if not masters:
        raise Unreadable(f"{path}: no cell instances")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of the stitched netlist.")
    parser.add_argument("--netlist", help="stitched netlist (default: build/pnr/final.v, else build/pnr/stitch.v)")
    parser.add_argument("--scan", default="build/pnr/ondes_plx.scan")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", default="build/reports/scan_shift.rpt")
    args = parser.parse_args()
    netlist = args.netlist or next((path for path in ("build/pnr/final.v", "build/pnr/stitch.v")
                                    if Path(path).is_file()), "build/pnr/final.v")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the chains and count the flip-flops of each
    try:
        print(f"scan_shift: reading {args.scan}")
        chains = read_chains(args.scan)
        print(f"scan_shift: reading {netlist}")
        masters = read_masters(netlist)
    except (Unreadable, OSError) as error:
        print(f"scan_shift: ERROR: {error}")
        print("scan_shift: FAIL, the inputs could not be read")
        return 1
    problems = []
    lengths = {}
    for chain in chains:
        index = re.fullmatch(r"scan_in\[(\d+)\]", chain["start"])
        if not index or chain["stop"] != f"scan_out[{index.group(1)}]":
            problems.append(f"{chain['name']} runs from {chain['start']} to {chain['stop']}")
            continue
        missing = [name for name in chain["members"] if name.replace("\\", "") not in masters]
        if missing:
            problems.append(f"{chain['name']}: {len(missing)} instances not in the netlist, such as {missing[0]}")
        flops = sum(1 for name in chain["members"] if FLOP.match(masters.get(name.replace("\\", ""), "")))
        lengths[int(index.group(1))] = flops
        print(f"scan_shift: {chain['name']} {chain['start']} -> {chain['stop']}: {len(chain['members'])} "
              f"instances, {flops} flip-flops")
    if sorted(lengths) != list(range(CHAINS)):
        problems.append(f"chains for scan_in {sorted(lengths)}, not 0 to {CHAINS - 1}")
    all_flops = sum(1 for master in masters.values() if FLOP.match(master))
    print(f"scan_shift: {sum(lengths.values())} of {all_flops} flip-flops of the netlist are in chains")
    if problems:
        for problem in problems:
            print(f"scan_shift: ERROR: {problem}")
        print("scan_shift: FAIL, the chain definitions do not fit the netlist")
        return 1

    # Make the cell models from the Liberty, which leaves out the clock gate
    cells = work / "cells.v"
    liberty = KIT_REF / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    print(f"scan_shift: cell models from {liberty.name}")
    run = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                          f"write_verilog -noattr {cells}"], capture_output=True, text=True,
                         env=dict(os.environ, TMPDIR="/tmp"))
    if run.returncode or not cells.is_file():
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print("scan_shift: FAIL, no cell models")
        return 1

    # Build the testbench with the netlist
    binary = work / "scan_shift_tb"
    sources = ["tb/scan/scan_shift_tb.sv", "tb/scan/sg13g2_slgcp_1.sv", str(cells), netlist] + \
        [str(KIT_REF / "sg13g2_sram/verilog" / model) for model in SRAM_MODELS]
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "--top-module", "scan_shift_tb",
               "-Mdir", str(work / "obj"), "-o", str(binary.resolve())] + sources
    print(f"scan_shift: building in {work / 'obj'}, log in {work / 'build.log'}")
    with open(work / "build.log", "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode or not binary.is_file():
        errors = [line for line in (work / "build.log").read_text().splitlines() if "%Error" in line]
        print("\n".join(errors[:20]))
        print("scan_shift: FAIL, the testbench did not build")
        return 1

    # Shift, and read the verdict of each chain
    plusargs = [f"+length{index}={length}" for index, length in sorted(lengths.items())]
    print(f"scan_shift: running {binary} {' '.join(plusargs)}")
    run = subprocess.run([str(binary)] + plusargs, capture_output=True, text=True, timeout=3600)
    (work / "run.log").write_text(run.stdout + run.stderr)
    results = re.findall(r"^SCAN chain (\d+) (PASS|FAIL) (.*)$", run.stdout, re.M)
    lines = [f"netlist {netlist}", f"chains {args.scan}", ""]
    for index, verdict, detail in results:
        lines.append(f"chain {index} {verdict} {detail}")
    lines.append("")
    lines += [line for line in run.stdout.splitlines() if line.startswith("SCAN") and " chain " not in line]
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    for line in filter(None, lines):
        print(f"scan_shift: {line}")
    print(f"scan_shift: report in {report}")
    passed = [index for index, verdict, _ in results if verdict == "PASS"]
    if run.returncode or len(results) != CHAINS or "SCAN PASS" not in run.stdout.splitlines():
        print(f"scan_shift: FAIL, {CHAINS - len(passed)} of {CHAINS} chains broken, of the wrong length or not run")
        return 1
    print(f"scan_shift: PASS, {CHAINS} chains shift with their lengths "
          f"({', '.join(str(lengths[index]) for index in range(CHAINS))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
