#!/usr/bin/env python3
"""Sample-netlist test of scripts/reset_crossings.py"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

FIXTURES = Path(__file__).resolve().parent / "reset_crossings"
DEFAULT_LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
FUNCTIONAL = ["--hold", "test_mode=0", "--hold", "scan_en=0"]

# A cell whose output has no function, for the error case
BLIND_LIBERTY = """library (blind) {
  cell (blind_buffer) {
    pin (A) { direction : input; }
    pin (X) { direction : output; }
  }
}
"""


def partial(sink, source):
    return f"VIOLATION partial ssr_rst_n: {sink} takes {source} (cleared asynchronously by ssr_rst_n)"


def block(element, cause):
    return f"VIOLATION block rst_n: {element} {cause}, not by rst_n"


def run_check(netlist, liberty, extra, work, name):
    report = work / f"{name}.rpt"
    report.unlink(missing_ok=True)
    command = [sys.executable, "scripts/reset_crossings.py", "--netlist", str(netlist), "--top", "sample",
               "--partial", "ssr_rst_n", "--block", "rst_n", "--report", str(report)]
    for path in liberty:
        command += ["--liberty", str(path)]
    command += extra
    print(f"  run: {' '.join(command[1:])}")
    run = subprocess.run(command, capture_output=True, text=True)
    output = (run.stdout + run.stderr).strip()
    lines = output.splitlines()
    print(f"  exit {run.returncode}: {lines[-1] if lines else '(no output)'}")
    return run.returncode, lines, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", default=str(DEFAULT_LIBERTY))
    parser.add_argument("--work", default="build/test_own_checks/reset_crossings")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    liberty = [Path(args.liberty)]
    passed = failed = 0

    def verdict(good, message):
        nonlocal passed, failed
        if good:
            passed += 1
        else:
            print(f"test: FAILED, {message}")
            failed += 1

    def expect(name, netlist, extra, status, violations, liberty_files=None):
        code, lines, report = run_check(netlist, liberty_files or liberty, extra, work, name)
        found = sorted(line for line in lines if line.startswith("VIOLATION"))
        closing = "reset-crossings: PASS" if status == 0 else f"reset-crossings: FAIL, {len(violations)} violations"
        problems = []
        if code != status:
            problems.append(f"exit {code}, {status} expected")
        if found != sorted(violations):
            problems += [f"unexpected: {line}" for line in found if line not in violations]
            problems += [f"missing: {line}" for line in violations if line not in found]
        if not lines or lines[-1] != closing:
            problems.append(f"last line is not '{closing}'")
        if not report.exists() or report.read_text().splitlines()[-1:] != [closing]:
            problems.append("the report does not end in the verdict")
        for problem in problems:
            print(f"  {problem}")
        verdict(not problems, f"{name} gave the wrong verdict")
        return lines, report

    def expect_error(name, netlist, extra, reason, liberty_files=None):
        code, lines, report = run_check(netlist, liberty_files or liberty, extra, work, name)
        good = code == 2 and any("ERROR" in line and reason in line for line in lines)
        good = good and report.exists() and "PASS" not in report.read_text()
        verdict(good, f"{name} was not refused ('{reason}' and exit 2 expected)")

    if not liberty[0].is_file():
        print(f"test: FAILED, no Liberty at {liberty[0]}")
        print("0 passed, 1 failed")
        return 1
    good = FIXTURES / "good.v"

    print("test: a partial reset only into a synchronizer's D, bypass held off by test_mode")
    expect("good", good, FUNCTIONAL, 0, [])

    print("test: the partial reset ANDed into a clear pin, read by a register without reset and one cleared by rst_n")
    expect("bad_data", FIXTURES / "bad_data.v", FUNCTIONAL, 1, [
        partial("core.data$_DFF_P_/D", "cdc.count$_DFF_PP0_"),
        partial("core.flag$_DFF_PP0_/D", "cdc.count$_DFF_PP0_"),
    ])

    print("test: a clock gate enabled from a flop that the partial reset clears")
    expect("bad_gate", FIXTURES / "bad_gate.v", FUNCTIONAL, 1, [
        partial("core.gate.gate_cell/GATE", "cdc.alive$_DFF_PP0_"),
        partial("core.word$_DFF_P_/CLK", "cdc.alive$_DFF_PP0_"),
    ])

    print("test: clear pins that the block reset does not reach")
    expect("bad_block", FIXTURES / "bad_block.v", FUNCTIONAL, 1, [
        block("ssr.seen$_DFF_PP0_", "is cleared or preset asynchronously by ssr_rst_n"),
        block("core.busy$_DFF_PP0_", "has a clear or preset that no input port reaches"),
    ])

    # Without the hold the bypass passes ssr_rst_n straight to the counter's clear
    print("test: the good design with test_mode left free")
    expect("good_free", good, ["--hold", "scan_en=0"], 1, [
        partial("core.gate.gate_cell/GATE", "cdc.count$_DFF_PP0_"),
        partial("core.word[0]$_DFF_P_/CLK", "cdc.count$_DFF_PP0_"),
        partial("core.word[1]$_DFF_P_/CLK", "cdc.count$_DFF_PP0_"),
        partial("core.held$_DFF_PP0_/D", "cdc.count$_DFF_PP0_"),
    ])

    print("test: the good design with the bypass select tied low by a cell, and no hold")
    buffer = r"sg13g2_buf_1 \sync.select_buffer  (.A(test_mode), .X(bypass_select));"
    tied = (r"sg13g2_tielo \sync.tie_low  (.L_LO(tie_low));" "\n"
            r"  sg13g2_and2_1 \sync.select_and  (.A(test_mode), .B(tie_low), .X(bypass_select));")
    text = good.read_text()
    if buffer not in text:
        raise SystemExit("test: the select buffer is not in good.v")
    (work / "good_tied.v").write_text(text.replace(buffer, tied))
    expect("good_tied", work / "good_tied.v", ["--hold", "scan_en=0"], 0, [])

    # More violations than stdout shows
    print("test: 45 registers reading the cleared counter")
    text = (FIXTURES / "bad_data.v").read_text()
    flags = "".join(f"  sg13g2_dfrbpq_1 \\core.copy[{index}]$_DFF_PP0_  (.CLK(clk), .D(count), .RESET_B(rst_n));\n"
                    for index in range(43))
    (work / "many.v").write_text(text.replace("endmodule", flags + "endmodule"))
    wanted = [partial("core.data$_DFF_P_/D", "cdc.count$_DFF_PP0_"),
              partial("core.flag$_DFF_PP0_/D", "cdc.count$_DFF_PP0_")]
    wanted += [partial(f"core.copy[{index}]$_DFF_PP0_/D", "cdc.count$_DFF_PP0_") for index in range(43)]
    code, lines, report = run_check(work / "many.v", liberty, FUNCTIONAL, work, "many")
    printed = [line for line in lines if line.startswith("VIOLATION")]
    written = [line for line in report.read_text().splitlines() if line.startswith("VIOLATION")] \
        if report.exists() else []
    verdict(code == 1 and len(printed) == 40 and sorted(written) == sorted(wanted)
            and "reset-crossings: 5 more violations in" in "\n".join(lines),
            f"many: {len(printed)} printed and {len(written)} written, 40 and 45 expected")

    # Each bad input must be refused, never passed
    print("test: inputs that must be refused")
    expect_error("missing_hold", good, ["--hold", "test_mod=0"], "no port test_mod")
    expect_error("missing_partial", good, FUNCTIONAL + ["--partial", "ssr_reset_n"], "no port ssr_reset_n")
    expect_error("output_hold", good, ["--hold", "scan_out=0"], "not an input")
    text = good.read_text()
    damages = [
        ("unparsable", "a pin without its comma", ".A(count), .Y(count_next)", ".A(count) .Y(count_next)",
         "expected after pin A"),
        ("stray_word", "a stray word between statements", "  sg13g2_inv_1 \\cdc.toggle",
         "  wire stray\n  oops;\n  sg13g2_inv_1 \\cdc.toggle", "';' expected"),
        ("unknown_pin", "a pin that the cell does not have", ".A(count), .Y(count_next)", ".A(count), .Z(count_next)",
         "no such pin"),
        ("no_endmodule", "a module cut off before endmodule", "endmodule", "", "has no endmodule"),
    ]
    for name, description, old, new, reason in damages:
        print(f"damage: {description}")
        if old not in text:
            raise SystemExit(f"test: '{old}' is not in good.v")
        (work / f"{name}.v").write_text(text.replace(old, new, 1))
        expect_error(name, work / f"{name}.v", FUNCTIONAL, reason)

    print("damage: a module without cells")
    (work / "empty.v").write_text("module sample (rst_n, ssr_rst_n, test_mode, scan_en);\n  input rst_n;\n"
                                  "  input ssr_rst_n;\n  input test_mode;\n  input scan_en;\nendmodule\n")
    expect_error("empty", work / "empty.v", FUNCTIONAL, "holds no cell")

    print("damage: a cell output without a Liberty function")
    (work / "blind.lib").write_text(BLIND_LIBERTY)
    (work / "blind.v").write_text(text.replace(r"sg13g2_inv_1 \cdc.toggle  (.A(count), .Y(count_next));",
                                               r"blind_buffer \cdc.toggle  (.A(count), .X(count_next));"))
    expect_error("blind", work / "blind.v", FUNCTIONAL, "no function on output X",
                 liberty_files=liberty + [work / "blind.lib"])

    print("damage: a Liberty file cut off inside a cell")
    (work / "cut.lib").write_text(BLIND_LIBERTY[:BLIND_LIBERTY.index("pin (X)")])
    expect_error("cut_liberty", good, FUNCTIONAL, "ends inside the group", liberty_files=liberty + [work / "cut.lib"])

    print("damage: a netlist that does not exist")
    expect_error("missing_netlist", work / "missing.v", FUNCTIONAL, "cannot read the netlist")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
