#!/usr/bin/env python3
"""Damaged-report test of flow/views_compare.py"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, "flow")
from views_compare import WINDOW_MARGIN


def make_variable(name):
    text = Path("flow/views.mk").read_text()
    found = re.search(rf"^{name}\s*\??=\s*(.*)$", text, re.M)
    if not found:
        sys.exit(f"test: no {name} in flow/views.mk")
    return found.group(1).strip()


def set_slack(text, launch, capture, kind, slack):
    # Move the arrival of the worst path of one kind by as much as its slack is moved
    blocks = text.split("Startpoint: ")
    chosen = None
    for index, block in enumerate(blocks[1:], 1):
        clocks = re.findall(r"clock (\S+) \((?:rise|fall) edge\)", block)
        if clocks[:2] != [launch, capture] or f"Path Type: {kind}\n" not in block:
            continue
        old = float(re.search(r"^\s+(\S+)\s+slack", block, re.M).group(1))
        if chosen is None or old < chosen[1]:
            chosen = (index, old)
    if chosen is None:
        sys.exit(f"test: no {kind} path from {launch} to {capture} to damage")
    index, old = chosen
    shift = (slack - old) * (1 if kind == "min" else -1)

    def moved(found):
        value = float(found.group(2))
        value = value + shift if value >= 0 else value - shift
        return f"{value:.4f}".rjust(len(found.group(1) + found.group(2))) + found.group(3)

    block = re.sub(r"^(\s+)(-?\d+\.\d+)(\s+data arrival time)", moved, blocks[index], flags=re.M)
    block = re.sub(r"^(\s+)(-?\d+\.\d+)(\s+slack)",
                   lambda found: f"{slack:.4f}".rjust(len(found.group(1) + found.group(2))) + found.group(3),
                   block, flags=re.M)
    blocks[index] = block
    return "Startpoint: ".join(blocks)


def cut_last_path(text):
    # Cut the report inside its last path, ahead of the slack line
    last = text.rindex("Startpoint: ")
    return text[:text.index("data required time", last)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--work", default="build/test_own_checks/views_compare")
    args = parser.parse_args()
    work = Path(args.work)
    views = Path(args.views)
    models = make_variable("VIEWS_COMPARE_MODELS").split()
    ports = os.environ.get("VIEWS_COMPARE_PORTS") or make_variable("VIEWS_COMPARE_PORTS")
    early = float(make_variable("VIEWS_PROMISE_EARLY"))
    late = float(make_variable("VIEWS_PROMISE_LATE"))
    print(f"test: damaging copies of the crossing reports of {views}, promise {early:.2f} ns early, {late:.2f} ns late")

    # Copy the models and the block's reports
    copy = work / "views"
    (copy / "work").mkdir(parents=True, exist_ok=True)
    needed = [f"ondes_plx_{model}.lib" for model in models]
    needed += [f"work/{kind}_{model}.rpt" for model in models for kind in ("compare", "crossing")]
    missing = [name for name in needed if not (views / name).is_file()]
    if missing:
        print(f"test: {views} lacks {', '.join(missing)}, so the check cannot be tested")
        print("0 passed, 1 failed")
        return 1
    for name in needed:
        shutil.copyfile(views / name, copy / name)

    # Under the promise by 10 ps, or exactly at it once the margin is taken off
    under = {"early": early + WINDOW_MARGIN - 0.01, "late": late + WINDOW_MARGIN - 0.01}
    cases = [
        ("intact", None, None, 0, "windows keep the promise"),
        ("early_under", "func_fast", (("clk_reg", "clk", "min"), under["early"]), 1,
         f"FAIL, func window, clk_reg early by at most {early - 0.01:.2f} ns, under the promised {early:.2f} ns"),
        ("early_at_promise", "func_fast", (("clk_reg", "clk", "min"), early + WINDOW_MARGIN), 0,
         f"func window, clk_reg early by at most {early:.2f} ns"),
        ("early_setup_under", "func_slow", (("clk", "clk_reg", "max"), under["early"]), 1,
         f"FAIL, func window, clk_reg early by at most {early - 0.01:.2f} ns"),
        ("late_under", "func_fast", (("clk", "clk_reg", "min"), under["late"]), 1,
         f"FAIL, func window, clk_reg late by at most {late - 0.01:.2f} ns, under the promised {late:.2f} ns"),
        ("func130_under", "func130_slow", (("clk", "clk_reg", "min"), under["late"]), 1,
         f"FAIL, func130 window, clk_reg late by at most {late - 0.01:.2f} ns"),
        ("shift_under", "shift_fast", (("clk_reg", "clk", "min"), under["early"]), 0,
         f"shift window, clk_reg early by at most {early - 0.01:.2f} ns, under the promised {early:.2f} ns, not held"),
        ("truncated", "func_fast", "cut", 1, "has no slack line, so the report cannot be read"),
    ]

    # Each case runs on its own folder, with the models linked and the reports copied
    passed = failed = 0
    for name, model, damage, expected, reason in cases:
        folder = work / name
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "work").mkdir(parents=True)
        for model_name in models:
            (folder / f"ondes_plx_{model_name}.lib").symlink_to((copy / f"ondes_plx_{model_name}.lib").resolve())
            for kind in ("compare", "crossing"):
                shutil.copyfile(copy / f"work/{kind}_{model_name}.rpt", folder / f"work/{kind}_{model_name}.rpt")
        if damage == "cut":
            print(f"damage: cut crossing_{model}.rpt inside its last path")
        elif damage:
            (launch, capture, kind), slack = damage
            check = "hold" if kind == "min" else "setup"
            print(f"damage: {check} from {launch} to {capture} at {slack:.4f} ns in crossing_{model}.rpt")
        else:
            print("change: none, which must pass")
        if damage:
            target = folder / f"work/crossing_{model}.rpt"
            text = target.read_text()
            target.write_text(cut_last_path(text) if damage == "cut" else set_slack(text, launch, capture, kind, slack))

        report = folder / "compare.rst"
        command = [sys.executable, "flow/views_compare.py", "--views", str(folder), "--ports", ports,
                   "-o", str(report), "--promise-early", str(early), "--promise-late", str(late)]
        for model_name in models:
            command += ["--model", model_name]
        run = subprocess.run(command, capture_output=True, text=True)
        output = run.stdout + run.stderr
        shown = (run.stderr if run.returncode else run.stdout).strip().splitlines()
        print(f"  exit {run.returncode}: {shown[-1] if shown else '(no output)'}")

        # A window under the promise must still leave its report
        written = damage == "cut" or (report.is_file() and "clk_reg early, at most" in report.read_text())
        if run.returncode == expected and reason in output and "Traceback" not in output and written:
            passed += 1
        else:
            print(f"test: {name} gave exit {run.returncode} ('{reason}' and exit {expected} expected"
                  f"{'' if written else ', and no window table was written'})")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
