#!/usr/bin/env python3
"""Damaged-netlist test of scripts/clock_gating.py"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Two gated and two ungated flip-flops, a tree buffer and a scan lockup latch
SAMPLE_NETLIST = r"""module sample (clk, scan_en, d, q);
  input clk;
  input scan_en;
  input d;
  output q;
  wire clk_leaf;
  wire gated;

  sg13g2_buf_8 clkbuf_leaf_0_clk (.A(clk), .X(clk_leaf));
  sg13g2_slgcp_1 \core.step_gate.gate_cell  (.CLK(clk_leaf), .GATE(d), .SCE(scan_en), .GCLK(gated));
  sg13g2_sdfrbpq_1 \core.step_pos[0]$_DFF_PP0_  (.CLK(gated), .D(d), .RESET_B(d), .SCD(d), .SCE(scan_en), .Q(q));
  sg13g2_sdfrbpq_1 \core.step_pos[1]$_DFF_PP0_  (.CLK(gated), .D(d), .RESET_B(d), .SCD(d), .SCE(scan_en), .Q());
  sg13g2_sdfrbpq_1 \core.stage[0]$_DFF_P_  (.CLK(clk_leaf), .D(d), .RESET_B(d), .SCD(d), .SCE(scan_en), .Q());
  sg13g2_sdfrbpq_1 \sync.stages[1]$_DFF_PN0_  (.CLK(clk), .D(d), .RESET_B(d), .SCD(d), .SCE(scan_en), .Q());
  sg13g2_dllrq_1 scan_lockup_0_1 (.GATE_N(clk), .D(d), .RESET_B(d), .Q());
endmodule
"""

# A spare flip-flop and a spare clock gate, both clocked from a tie-low cell
SPARE_CELLS = r"""  sg13g2_tielo spare_g000_tie0 (.L_LO(spare_g000_tie0));
  sg13g2_sdfrbpq_1 spare_g000_flop0 (.CLK(spare_g000_tie0), .D(spare_g000_tie0), .RESET_B(spare_g000_tie0),
    .SCD(spare_g000_tie0), .SCE(spare_g000_tie0));
  sg13g2_slgcp_1 spare_g000_clock_gate (.CLK(spare_g000_tie0), .GATE(spare_g000_tie0), .SCE(spare_g000_tie0));
"""

SAMPLE_REASONS = "core.stage\tloads every cycle\nsync.stages\treset synchronizer\n"

SAMPLE_DEF = """VERSION 5.8 ;
DESIGN sample ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - core.step_gate.gate_cell sg13g2_slgcp_1 + PLACED ( 10000 3780 ) N ;
    - core.step_pos[0]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - core.step_pos[1]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 40000 3780 ) N ;
END COMPONENTS
END DESIGN
"""


def damage_bypass(netlist, reasons):
    print("damage: clock a gated register from the free-running leaf")
    return netlist.replace(r"\core.step_pos[1]$_DFF_PP0_  (.CLK(gated)", r"\core.step_pos[1]$_DFF_PP0_  (.CLK(clk_leaf)"), \
        reasons, "ungated group without a reason: core.step_pos"


def damage_stale(netlist, reasons):
    print("damage: list a reason for a group that no longer exists")
    return netlist, reasons + "core.old_*\tgone\n", "reason that matches no ungated group: core.old_*"


def damage_logic(netlist, reasons):
    print("damage: put a NAND gate into the clock tree")
    return netlist.replace("sg13g2_buf_8 clkbuf_leaf_0_clk (.A(clk), .X(clk_leaf))",
                           "sg13g2_nand2_1 clkbuf_leaf_0_clk (.A(clk), .B(d), .Y(clk_leaf))"), \
        reasons, "clock passes sg13g2_nand2_1"


def damage_tied(netlist, reasons):
    print("damage: give the spare flip-flop, clock tied low, the name of a register")
    return netlist.replace("  sg13g2_dllrq_1", SPARE_CELLS.replace("spare_g000_flop0 ", "\\core.tied$_DFF_P_  ")
                           + "  sg13g2_dllrq_1"), reasons, "ungated group without a reason: core.tied"


def damage_cut(netlist, reasons):
    print("damage: cut the netlist off before endmodule")
    return netlist[:netlist.index("  sg13g2_dllrq_1")], reasons, "could not be read"


def run_check(netlist, reasons, *extra, top="sample"):
    run = subprocess.run([sys.executable, "scripts/clock_gating.py", "--netlist", str(netlist), "--top", top,
                          "--reasons", str(reasons), *extra], capture_output=True, text=True)
    last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "(no output)"
    print(f"  exit {run.returncode}: {last}")
    return run


def judge(ok, run, failure, show_output=True):
    if not ok:
        if show_output:
            print(run.stdout[-1500:])
        print(f"test: {failure}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/test_own_checks/clock_gating")
    parser.add_argument("--netlist", default="build/pnr/final.v")
    parser.add_argument("--reasons", default="flow/ungated_groups.tsv")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    results = []

    # Count the clean sample first: two of four flip-flops behind one gate
    netlist = work / "good.v"
    reasons = work / "good.tsv"
    netlist.write_text(SAMPLE_NETLIST)
    reasons.write_text(SAMPLE_REASONS)
    print("test: clean sample")
    run = run_check(netlist, reasons)
    results.append(judge(run.returncode == 0 and "PASS clock gating: 2 of 4 flip-flops behind 1 gates" in run.stdout,
                         run, "the clean sample was not counted as built"))

    # Leave the spare cells out and count the sample as before
    netlist = work / "spares.v"
    netlist.write_text(SAMPLE_NETLIST.replace("  sg13g2_dllrq_1", SPARE_CELLS + "  sg13g2_dllrq_1"))
    print("test: clean sample with a spare flip-flop and a spare clock gate, clocks tied low")
    run = run_check(netlist, reasons)
    results.append(judge(run.returncode == 0 and "left out 3 spare cells, 1 of them flip-flops" in run.stdout
                         and "PASS clock gating: 2 of 4 flip-flops behind 1 gates" in run.stdout,
                         run, "the spare cells were not left out"))

    # Each damaged copy must fail, for the damage made
    for damage in (damage_bypass, damage_stale, damage_logic, damage_tied, damage_cut):
        text, reason_text, expected = damage(SAMPLE_NETLIST, SAMPLE_REASONS)
        netlist = work / f"{damage.__name__}.v"
        reasons = work / f"{damage.__name__}.tsv"
        netlist.write_text(text)
        reasons.write_text(reason_text)
        run = run_check(netlist, reasons)
        results.append(judge(run.returncode != 0 and expected in run.stdout,
                             run, f"{damage.__name__} was not caught ('{expected}' expected)", show_output=False))

    # Measure the gate's distance on the sample's placement, and fail where a flip-flop is not placed
    netlist = work / "good.v"
    reasons = work / "good.tsv"
    placed = work / "good.def"
    placed.write_text(SAMPLE_DEF)
    print("test: clean sample with its placement")
    run = run_check(netlist, reasons, "--def", str(placed))
    results.append(judge(run.returncode == 0 and "median 20," in run.stdout,
                         run, "the gate's distance on the sample was not 20 um"))
    print("damage: leave a gated flip-flop out of the placement")
    unplaced = work / "unplaced.def"
    unplaced.write_text(SAMPLE_DEF.replace("    - core.step_pos[1]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 40000 3780 ) N ;\n", ""))
    run = run_check(netlist, reasons, "--def", str(unplaced))
    results.append(judge(run.returncode != 0 and "not placed" in run.stdout,
                         run, "the unplaced flip-flop was not caught", show_output=False))

    # Take one gate of the routed netlist out of the tree too
    if Path(args.netlist).is_file():
        text = Path(args.netlist).read_text()
        gate = re.search(r"sg13g2_slgcp_1\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S)
        if gate:
            pins = dict(re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", gate.group(2)))
            gated, source = pins["GCLK"].strip(), pins["CLK"].strip()
            name = gate.group(1).strip()
            print(f"damage: put a buffer in place of {name} in {args.netlist}")
            damaged = text[:gate.start()] + f"sg13g2_buf_8 {name} (.A({source} ), .X({gated} ));" + text[gate.end():]
            path = work / "final_damaged.v"
            path.write_text(damaged)
            run = run_check(path, args.reasons, top="ondes_plx")
            results.append(judge(run.returncode != 0 and "ungated group without a reason" in run.stdout,
                                 run, "the routed netlist with a gate taken out was not caught", show_output=False))
        else:
            print(f"test: {args.netlist} has no clock gate")
            results.append(False)
    else:
        print(f"test: {args.netlist} does not exist")
        results.append(False)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
