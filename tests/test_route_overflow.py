#!/usr/bin/env python3
# Damaged-report test of scripts/route_overflow.py

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

# Two repair rounds listed, of which the last was only timed, and two trunk ECO rounds
INTACT = {
    "route.metrics": "overflow_route_first 0\noverflow_route_repaired 0\nviolations_route 0\n"
                     "notch_port_markers_route 66\n",
    "repair.rpt": "# round, database timed, setup and hold (ns, worst over both corners), slew and load violations,\n"
                  "# then setup and hold at the slow corner and at the fast one\n"
                  "1 route -0.042 0.003 0 0 -0.042 0.070 2.271 0.003\n"
                  "2 repair_1 0.011 0.004 0 0 0.011 0.070 2.271 0.004\n# taken: repair_1, in 812 s\n",
    "repair_1.metrics": "overflow_repair_1 0\nviolations_repair_1 0\nnotch_port_markers_repair_1 66\n",
    "trunk_eco.metrics": "overflow_trunk_eco_1 0\nviolations_trunk_eco_1 0\nnotch_port_markers_trunk_eco_1 66\n"
                         "overflow_trunk_eco_2 0\nviolations_trunk_eco_2 0\nnotch_port_markers_trunk_eco_2 66\n"
                         "rounds 2\n",
}
INTACT_ROUTES = ["route_first", "route_repaired", "repair_1", "trunk_eco_1", "trunk_eco_2"]
ECO_METRICS = "overflow_eco 0\nviolations_eco 0\nheld_markers_eco 68\n"


def replace(files, name, old, new):
    assert old in files[name], f"{old!r} not in {name}"
    files[name] = files[name].replace(old, new)


# Each damage changes a copy of the intact reports, and names the words that the failure must give
def overflow_route_repaired(files):
    replace(files, "route.metrics", "overflow_route_repaired 0", "overflow_route_repaired 1")
    return "route_repaired has 1 gcells over"


def overflow_trunk_eco_2(files):
    replace(files, "trunk_eco.metrics", "overflow_trunk_eco_2 0", "overflow_trunk_eco_2 1")
    return "trunk_eco_2 has 1 gcells over"


def violation_repair_1(files):
    replace(files, "repair_1.metrics", "violations_repair_1 0", "violations_repair_1 1")
    return "after repair_1 has 1 violations"


def overflow_last_round(files):
    files["repair_2.metrics"] = "overflow_repair_2 2\nviolations_repair_2 0\nnotch_port_markers_repair_2 66\n"
    return "repair_2 has 2 gcells over"


def missing_trunk_eco(files):
    del files["trunk_eco.metrics"]
    return "trunk_eco.metrics is missing"


def missing_repair_record(files):
    del files["repair.rpt"]
    return "repair.rpt is missing"


def missing_trunk_key(files):
    replace(files, "trunk_eco.metrics", "overflow_trunk_eco_2 0\n", "")
    return "trunk_eco.metrics lacks overflow_trunk_eco_2"


def missing_route_key(files):
    replace(files, "route.metrics", "violations_route 0\n", "")
    return "route.metrics lacks violations_route"


def missing_repair_round(files):
    del files["repair_1.metrics"]
    return "repair_1.metrics is missing"


def unparsable_line(files):
    replace(files, "route.metrics", "overflow_route_first 0", "overflow_route_first = 0")
    return "route.metrics line 1 is not a key and a value"


def short_repair_line(files):
    replace(files, "repair.rpt", "1 route -0.042 0.003 0 0 -0.042 0.070 2.271 0.003", "1 route -0.042 0.003 0 0")
    return "repair.rpt line 3 is not"


def non_integer(files):
    replace(files, "trunk_eco.metrics", "overflow_trunk_eco_1 0", "overflow_trunk_eco_1 0.0")
    return "overflow_trunk_eco_1 is '0.0', not an integer"


def run_check(folder, rst, eco=False):
    command = [sys.executable, "scripts/route_overflow.py", "--reports", str(folder), "--rst", str(rst)]
    if eco:
        command += ["--eco-reports", str(folder)]
    run = subprocess.run(command, capture_output=True, text=True)
    output = (run.stdout + run.stderr).strip()
    print(f"  exit {run.returncode}: {output.splitlines()[-1] if output else '(no output)'}")
    return run.returncode, output


def write_reports(folder, files):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for name, text in files.items():
        (folder / name).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/test_own_checks/route_overflow")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    def verdict(good, message):
        nonlocal passed, failed
        if good:
            passed += 1
        else:
            print(f"test: {message}")
            failed += 1

    # Check the intact reports, which must pass with a row a route
    print("test: intact reports")
    write_reports(work / "intact", INTACT)
    rst = work / "intact.rst"
    status, output = run_check(work / "intact", rst)
    verdict(status == 0 and f"PASS, {len(INTACT_ROUTES)} global routes without overflow" in output,
            f"the intact reports gave exit {status}")
    rows = [line[7:] for line in rst.read_text().splitlines() if line.startswith("   * - ")] if rst.exists() else []
    verdict(rows == ["Route"] + INTACT_ROUTES, f"the table's rows are {rows}")

    # Check each damaged copy, which must fail for its damage
    for damage in (overflow_route_repaired, overflow_trunk_eco_2, violation_repair_1, overflow_last_round,
                   missing_trunk_eco, missing_repair_record, missing_trunk_key, missing_route_key,
                   missing_repair_round, unparsable_line, short_repair_line, non_integer):
        print(f"damage: {damage.__name__.replace('_', ' ')}")
        files = dict(INTACT)
        reason = damage(files)
        write_reports(work / damage.__name__, files)
        status, output = run_check(work / damage.__name__, work / f"{damage.__name__}.rst")
        verdict(status == 1 and reason in output, f"{damage.__name__} gave exit {status} "
                f"('{reason}' and exit 1 expected)")

    # Check the ECO's route beside the base's, intact and damaged
    print("test: intact reports with an ECO")
    files = dict(INTACT, **{"eco.metrics": ECO_METRICS})
    write_reports(work / "intact_eco", files)
    status, output = run_check(work / "intact_eco", work / "intact_eco.rst", eco=True)
    verdict(status == 0 and f"PASS, {len(INTACT_ROUTES) + 1} global routes without overflow" in output,
            f"the intact reports with an ECO gave exit {status}")
    for name, text, reason in (
            ("eco overflow", ECO_METRICS.replace("overflow_eco 0", "overflow_eco 3"), "eco has 3 gcells over"),
            ("eco violation", ECO_METRICS.replace("violations_eco 0", "violations_eco 1"),
             "after eco has 1 violations"),
            ("eco key missing", ECO_METRICS.replace("violations_eco 0\n", ""), "eco.metrics lacks violations_eco"),
            ("eco metrics missing", None, "eco.metrics is missing")):
        print(f"damage: {name}")
        files = dict(INTACT)
        if text is not None:
            files["eco.metrics"] = text
        folder = work / name.replace(" ", "_")
        write_reports(folder, files)
        status, output = run_check(folder, work / f"{folder.name}.rst", eco=True)
        verdict(status == 1 and reason in output, f"{name} gave exit {status} ('{reason}' and exit 1 expected)")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
