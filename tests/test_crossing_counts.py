#!/usr/bin/env python3
"""Sample-layout test of scripts/crossing_counts.py"""

import argparse
import csv
import subprocess
import sys
from pathlib import Path

# Two history SRAMs 50 um apart, with a 100 um by 50 um channel between them, and a plot FIFO well away
SAMPLE_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO RM_IHPSG13_2P_sample
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
END RM_IHPSG13_2P_sample
MACRO RM_IHPSG13_1P_sample
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 80 BY 40 ;
END RM_IHPSG13_1P_sample
END LIBRARY
"""

# The channel's west mouth is x = 100 um for 150 um < y < 200 um, and its east mouth x = 200 um.
# Crossing the west mouth: cross_m3, cross_m5, the trunk, and the joined net in two wires that meet on the line.
# The nets along and stops touch the line from one side only. The net east and the patch cross the east mouth.
# The nets corner, via_corner, edge_run, patch and east meet one corner box each, and inside stays within its SRAM.
SAMPLE_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 400000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal5 WIDTH 400 SPACING 420
    ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - g_lane\\[0\\].cfar.g_ram\\[0\\].u_history.u_macro RM_IHPSG13_2P_sample + FIXED ( 100000 100000 ) N ;
    - g_lane\\[1\\].cfar.g_ram\\[0\\].u_history.u_macro RM_IHPSG13_2P_sample + FIXED ( 100000 200000 ) FS ;
    - plot_out.memory.memory RM_IHPSG13_1P_sample + FIXED ( 300000 20000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 175000 ) ( 500000 175000 ) ;
END SPECIALNETS
NETS 13 ;
    - cross_m3 ( driver Z ) ( load A ) + USE SIGNAL
      + ROUTED Metal3 ( 80000 170000 ) ( 120000 * ) ;
    - cross_m5 + ROUTED Metal5 ( 90000 175000 ) ( 130000 * ) ;
    - clk_lane\\[0\\] + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal5 ( 60000 180000 ) ( 140000 * )
      NEW Metal4 ( 60000 180000 ) Via4_XX ;
    - along + ROUTED Metal4 ( 100000 168000 ) ( * 182000 ) ;
    - stops + ROUTED Metal3 ( 20000 172000 ) ( 100000 * ) ;
    - g_lane\\[0\\].cfar.joined + ROUTED Metal3 ( 60000 178000 ) ( 100000 * )
      NEW Metal3 ( 100000 178000 ) ( 140000 * ) ;
    - corner + ROUTED Metal2 ( 95000 80000 ) ( * 95000 ) ;
    - inside + ROUTED Metal5 ( 105000 105000 ) ( 110000 * ) ;
    - edge_run + ROUTED Metal3 ( 90000 150000 ) ( 110000 * ) ;
    - far + ROUTED Metal2 ( 300000 300000 ) ( * 350000 ) ;
    - east + ROUTED Metal3 ( 190000 190000 ) ( 230000 * ) ;
    - via_corner + ROUTED Metal1 ( 205000 95000 ) Via1_XX ;
    - patch + ROUTED Metal3 ( 200000 160000 ) RECT ( -500 -100 500 100 ) ;
END NETS
END DESIGN
"""

# The same nets as gcell boxes, which must give the same counts
SAMPLE_GUIDES = """cross_m3
(
80000 165000 120000 172000 Metal3
)
cross_m5
(
90000 173000 110000 177000 Metal5
)
clk_lane\\[0\\]
(
60000 178000 140000 182000 Metal5
)
along
(
98000 168000 100000 182000 Metal4
)
stops
(
20000 170000 100000 174000 Metal3
)
g_lane\\[0\\].cfar.joined
(
60000 176000 100000 179000 Metal3
100000 176000 140000 179000 Metal3
)
corner
(
92000 80000 97000 95000 Metal2
)
inside
(
104000 104000 110000 110000 Metal5
)
edge_run
(
90000 145000 110000 150000 Metal3
)
far
(
296000 300000 304000 350000 Metal2
)
east
(
190000 188000 230000 192000 Metal3
)
via_corner
(
203000 93000 207000 97000 Metal1
)
patch
(
199500 159900 200500 160100 Metal3
)
"""

# Nets, trunks and nets by layer of every row that is not all zero
EXPECTED = {
    "history 0/1 channel, west mouth": (4, 1, {"Metal3": 2, "Metal5": 2}),
    "history 0/1 channel, east mouth": (2, 0, {"Metal3": 2}),
    "history lane 0, south-west corner": (1, 0, {"Metal2": 1}),
    "history lane 0, south-east corner": (1, 0, {"Metal1": 1}),
    "history lane 0, north-west corner": (1, 0, {"Metal3": 1}),
    "history lane 0, north-east corner": (1, 0, {"Metal3": 1}),
    "history lane 1, south-east corner": (1, 0, {"Metal3": 1}),
}
HISTORY_ROWS = 10
ALL_ROWS = 14
MISSING = object()


def run_counts(arguments, work, name):
    command = [sys.executable, "scripts/crossing_counts.py"] + arguments + ["--tsv", str(work / f"{name}.tsv"),
                                                                             "--rst", str(work / f"{name}.rst")]
    run = subprocess.run(command, capture_output=True, text=True)
    output = (run.stdout + run.stderr).strip()
    print(f"  exit {run.returncode}: {output.splitlines()[-1] if output else '(no output)'}")
    return run, output


def check_table(path, labels, rows):
    """Compare every cell of the TSV with the expected counts, and return the differences"""
    with open(path, newline="") as handle:
        table = list(csv.DictReader(handle, delimiter="\t"))
    problems = []
    if len(table) != rows:
        problems.append(f"{len(table)} rows, {rows} expected")
    for row in table:
        nets, trunks, layers = EXPECTED.get(row["region"], (0, 0, {}))
        for label in labels:
            found = {column[len(label) + 1:]: int(value) for column, value in row.items()
                     if column.startswith(label + " ")}
            wanted = {"nets": nets, "trunks": trunks}
            wanted.update({column: layers.get(column, 0) for column in found if column not in wanted})
            if found != wanted:
                problems.append(f"{row['region']}, {label}: {found}, {wanted} expected")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/test_own_checks/crossing_counts")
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

    # Write the sample
    lef = work / "sample.lef"
    layout = work / "sample.def"
    guides = work / "sample.guide"
    lef.write_text(SAMPLE_LEF)
    layout.write_text(SAMPLE_DEF)
    guides.write_text(SAMPLE_GUIDES)

    # Count the sample from its wiring and from its guides, side by side
    print("test: counts of the sample, from the wiring and from the guides")
    run, output = run_counts(["--layout", f"wiring={layout}", "--layout", f"guides={layout},{guides}",
                              "--lef", str(lef)], work, "sample")
    problems = check_table(work / "sample.tsv", ["wiring", "guides"], ALL_ROWS) if run.returncode == 0 \
        else [f"exit {run.returncode}"]
    for problem in problems:
        print(f"  {problem}")
    verdict(not problems, "the sample's counts are wrong")

    rst = work / "sample.rst"
    verdict(run.returncode == 0 and rst.read_text().startswith(".. list-table::")
            and "     - guides trunks\n" in rst.read_text(), "the RST table was not written")

    print("test: counts of the history column only")
    run, output = run_counts(["--layout", f"wiring={layout}", "--lef", str(lef), "--only-history"], work, "history")
    problems = check_table(work / "history.tsv", ["wiring"], HISTORY_ROWS) if run.returncode == 0 \
        else [f"exit {run.returncode}"]
    for problem in problems:
        print(f"  {problem}")
    verdict(not problems, "the history rows are wrong")

    # Each bad input must fail, for its own reason
    def replace(text, old, new):
        if old not in text:
            raise SystemExit(f"test: '{old}' is not in the sample")
        return text.replace(old, new, 1)

    # A file given as None is left out, and guides given as MISSING are named but not written
    damages = [
        ("missing_def", "a DEF that does not exist", None, SAMPLE_LEF, None, "cannot read DEF"),
        ("missing_lef", "a LEF that does not exist", SAMPLE_DEF, None, None, "cannot read LEF"),
        ("missing_guides", "a guide file that does not exist", SAMPLE_DEF, SAMPLE_LEF, MISSING,
         "cannot read guide file"),
        ("no_sram", "a DEF with no SRAM", SAMPLE_DEF.replace("RM_IHPSG13_", "SRAM_"), SAMPLE_LEF, None,
         "no SRAM component"),
        ("no_master", "a LEF without the plot FIFO's master", SAMPLE_DEF,
         SAMPLE_LEF[:SAMPLE_LEF.index("MACRO RM_IHPSG13_1P")] + "END LIBRARY\n", None, "no LEF gives the SRAM master"),
        ("rotated", "an SRAM turned by 90 degrees", replace(SAMPLE_DEF, "( 300000 20000 ) N ;", "( 300000 20000 ) W ;"),
         SAMPLE_LEF, None, "is rotated"),
        ("bad_point", "a route point with one coordinate", replace(SAMPLE_DEF, "( 120000 * )", "( 120000 )"),
         SAMPLE_LEF, None, "cannot parse point"),
        ("bad_coordinate", "a route point with a word for a coordinate",
         replace(SAMPLE_DEF, "( 90000 175000 )", "( 90000 Y175000 )"), SAMPLE_LEF, None, "is not a coordinate"),
        ("cut_def", "a DEF cut off inside NETS", SAMPLE_DEF[:SAMPLE_DEF.index("    - far")], SAMPLE_LEF, None,
         "has no END NETS"),
        ("no_trunk", "a DEF whose trunk has lost its rule", replace(SAMPLE_DEF, " + NONDEFAULTRULE clock_trunk", ""),
         SAMPLE_LEF, None, "no net carries the rule clock_trunk"),
        ("bad_guide", "a guide box with three coordinates", SAMPLE_DEF, SAMPLE_LEF,
         replace(SAMPLE_GUIDES, "90000 173000 110000 177000 Metal5", "90000 173000 110000 Metal5"),
         "cannot parse guide"),
        ("open_guide", "a guide file cut off inside a net", SAMPLE_DEF, SAMPLE_LEF,
         SAMPLE_GUIDES[:SAMPLE_GUIDES.index(")\nfar\n")], "has no closing ')'"),
        ("empty_guides", "a guide file with no nets", SAMPLE_DEF, SAMPLE_LEF, "\n", "no nets in the guide file"),
    ]
    for name, description, def_text, lef_text, guide_text, reason in damages:
        print(f"damage: {description}")
        paths = []
        for text, suffix in ((def_text, "def"), (lef_text, "lef"), (guide_text, "guide")):
            path = work / f"{name}.{suffix}"
            path.unlink(missing_ok=True)
            if text is not None and text is not MISSING:
                path.write_text(text)
            paths.append(path)
        target = f"{name}={paths[0]}" + (f",{paths[2]}" if guide_text is not None else "")
        run, output = run_counts(["--layout", target, "--lef", str(paths[1])], work, name)
        verdict(run.returncode == 1 and reason in output, f"{name} was not caught ('{reason}' and exit 1 expected)")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
