#!/usr/bin/env python3
# Damaged-input test of scripts/congestion_map.py

import argparse
import importlib.util
import shutil
import subprocess
import sys
from pathlib import Path

import numpy

DEF = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 3 ;
    - u_cell sg13g2_inv_1 + PLACED ( 5000 5000 ) N ;
    - spare_inv sg13g2_inv_1 + PLACED ( 25000 5000 ) N ;
    - u_ram RM_IHPSG13_TINY + FIXED ( 40000 20000 ) N ;
END COMPONENTS
END DESIGN
"""
LEF = "MACRO RM_IHPSG13_TINY\n  SIZE 10 BY 10 ;\nEND RM_IHPSG13_TINY\n"

# Usage in percent of a capacity of 100 tracks by gcell column, one band a column and the last one over
USAGE_PERCENT = [50, 75, 90, 97, 100, 104]
OVER_COLUMN = 5


def usage_table():
    lines = ["# direction, gcell corners x0 y0 x1 y1 (um), capacity and usage in tracks over the direction's layers",
             "layers horizontal Metal3 Metal5", "layers vertical Metal2 Metal4"]
    for column, percent in enumerate(USAGE_PERCENT):
        for row in range(4):
            for direction in ("horizontal", "vertical"):
                lines.append(f"{direction} {10.0 * column:.1f} {10.0 * row:.1f} {10.0 * column + 10:.1f} "
                             f"{10.0 * row + 10:.1f} 100 {percent}")
    return "\n".join(lines) + "\n"


def overflow_report():
    lines = ["# direction, gcell corners x0 y0 x1 y1 (um), capacity and usage in tracks over the routing layers"]
    for row in range(4):
        for direction in ("horizontal", "vertical"):
            lines.append(f"{direction} {10.0 * OVER_COLUMN:.1f} {10.0 * row:.1f} {10.0 * OVER_COLUMN + 10:.1f} "
                         f"{10.0 * row + 10:.1f} 100 {USAGE_PERCENT[OVER_COLUMN]}")
    return "\n".join(lines) + "\n"


INTACT = {"tiny.def": DEF, "tiny.lef": LEF, "usage.rpt": usage_table(), "overflow.rpt": overflow_report()}


def replace(files, name, old, new):
    assert old in files[name], f"{old!r} not in {name}"
    files[name] = files[name].replace(old, new, 1)


# Each damage changes a copy of the intact inputs, and names the words that the failure must give
def missing_layers(files):
    replace(files, "usage.rpt", "layers vertical Metal2 Metal4\n", "")
    return "no layers listed for the vertical direction"


def repeated_layers(files):
    replace(files, "usage.rpt", "layers vertical Metal2 Metal4", "layers horizontal Metal2 Metal4")
    return "line 3 unreadable"


def odd_layer_name(files):
    replace(files, "usage.rpt", "layers vertical Metal2 Metal4", "layers vertical Metal2 Metal4;")
    return "line 3 unreadable"


def short_line(files):
    replace(files, "usage.rpt", "horizontal 0.0 0.0 10.0 10.0 100 50", "horizontal 0.0 0.0 10.0 10.0 100")
    return "line 4 unreadable"


def unknown_direction(files):
    replace(files, "usage.rpt", "vertical 0.0 0.0 10.0 10.0 100 50", "diagonal 0.0 0.0 10.0 10.0 100 50")
    return "line 5 unreadable"


def text_usage(files):
    replace(files, "usage.rpt", "horizontal 0.0 0.0 10.0 10.0 100 50", "horizontal 0.0 0.0 10.0 10.0 100 half")
    return "line 4 unreadable"


def negative_capacity(files):
    replace(files, "usage.rpt", "horizontal 0.0 0.0 10.0 10.0 100 50", "horizontal 0.0 0.0 10.0 10.0 -100 50")
    return "line 4 is no gcell with a capacity and a usage"


def empty_gcell(files):
    replace(files, "usage.rpt", "horizontal 0.0 0.0 10.0 10.0 100 50", "horizontal 0.0 0.0 0.0 10.0 100 50")
    return "line 4 is no gcell with a capacity and a usage"


def no_vertical_gcells(files):
    files["usage.rpt"] = "".join(line + "\n" for line in files["usage.rpt"].splitlines()
                                 if not line.startswith("vertical "))
    return "no vertical gcells"


def overflow_not_listed(files):
    files["overflow.rpt"] = files["overflow.rpt"].splitlines()[0] + "\n"
    return "list other gcells over capacity (8 and 0)"


def overflow_elsewhere(files):
    replace(files, "overflow.rpt", "horizontal 50.0 0.0 60.0 10.0", "horizontal 40.0 0.0 50.0 10.0")
    return "so they come from different routes"


def short_overflow_line(files):
    replace(files, "overflow.rpt", "vertical 50.0 0.0 60.0 10.0 100 104", "vertical 50.0 0.0 60.0 10.0")
    return "overflow.rpt: line 3 unreadable"


def missing_usage(files):
    del files["usage.rpt"]
    return "No such file"


def missing_macro_size(files):
    files["tiny.lef"] = ""
    return "no LEF size for RM_IHPSG13_TINY"


def run_map(script, folder, png):
    command = [sys.executable, str(script), "--def", str(folder / "tiny.def"), "--overflow", str(folder / "overflow.rpt"),
               "--usage", str(folder / "usage.rpt"), "--lef", str(folder / "tiny.lef"), "--png", str(png)]
    run = subprocess.run(command, capture_output=True, text=True)
    output = (run.stdout + run.stderr).strip()
    print(f"  exit {run.returncode}: {output.splitlines()[-1] if output else '(no output)'}")
    return run.returncode, output


def write_inputs(folder, files):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for name, text in files.items():
        (folder / name).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/test_own_checks/congestion_map")
    parser.add_argument("--script", default="scripts/congestion_map.py")
    args = parser.parse_args()
    spec = importlib.util.spec_from_file_location("congestion_map", args.script)
    congestion_map = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(congestion_map)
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

    # Check the band bounds
    print("test: band bounds")
    for capacity, usage, band in ((100, 69, 0), (100, 70, 1), (100, 84, 1), (100, 85, 2), (100, 95, 3),
                                  (100, 100, 3), (100, 101, 4), (0, 0, None), (0, 1, 4)):
        found = congestion_map.band_of(capacity, usage)
        verdict(found == band, f"usage {usage} of {capacity} gave band {found}, not {band}")

    # Check the intact inputs, which must give a picture that names its generator
    print("test: intact inputs")
    write_inputs(work / "intact", INTACT)
    png = work / "intact.png"
    status, output = run_map(args.script, work / "intact", png)
    verdict(status == 0 and "4 under 70%, 4 70-85%, 4 85-95%, 7 95-100%, 4 over 100%" in output,
            f"the intact inputs gave exit {status}, or other band counts")
    verdict(png.exists() and b"tEXtSoftware\x00scripts/congestion_map.py" in png.read_bytes(),
            "the picture does not name its generator")

    # Check the painted panel, sampling a gcell of each column between the overflow rings
    print("test: painted bands")
    folder = work / "intact"
    die, macros, cells, spares = congestion_map.read_def(folder / "tiny.def")
    sizes = congestion_map.macro_sizes([folder / "tiny.lef"])
    _, gcells = congestion_map.read_usage(folder / "usage.rpt")
    overflow = congestion_map.read_overflow(folder / "overflow.rpt")
    image, _ = congestion_map.draw_panel("horizontal", die, macros, sizes, cells, spares, gcells, overflow)
    background = numpy.array(congestion_map.COLORS["die"], dtype=float)
    for column, percent in enumerate(USAGE_PERCENT):
        band = congestion_map.band_of(100, percent)
        name, _, color = congestion_map.BANDS[band]
        expected = background if color is None else (background * (1 - congestion_map.BAND_OPACITY)
                                                     + numpy.array(color) * congestion_map.BAND_OPACITY)
        found = image[9, 5 * column + 3]
        verdict(numpy.abs(found - expected).max() <= 1, f"the gcell at {percent}% is {tuple(found)}, not {name}")
    ring = image[:, 21]
    verdict((ring == congestion_map.COLORS["overflow"]).all(axis=1).sum() >= 15,
            "the overflowing gcells are not ringed")
    verdict((image[14, 23] == congestion_map.COLORS["macro"]).all(), "the SRAM is not drawn over its gcells")

    # Check each damaged copy, which must fail for its damage
    for damage in (missing_layers, repeated_layers, odd_layer_name, short_line, unknown_direction, text_usage,
                   negative_capacity, empty_gcell, no_vertical_gcells, overflow_not_listed, overflow_elsewhere,
                   short_overflow_line, missing_usage, missing_macro_size):
        print(f"damage: {damage.__name__.replace('_', ' ')}")
        files = dict(INTACT)
        reason = damage(files)
        write_inputs(work / damage.__name__, files)
        png = work / f"{damage.__name__}.png"
        png.unlink(missing_ok=True)
        status, output = run_map(args.script, work / damage.__name__, png)
        verdict(status == 1 and reason in output and not png.exists(),
                f"{damage.__name__} gave exit {status} ('{reason}', exit 1 and no picture expected)")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
