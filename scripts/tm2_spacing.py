#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import sys
from pathlib import Path

import klayout.db as kdb

# TopMetal2 drawing, from the kit's layer properties (sg13g2.lyp)
TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines (TM2.bR).")
    parser.add_argument("--gds", default="build/pnr/ondes_plx.gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--report", default="build/reports/tm2_spacing.rpt")
    args = parser.parse_args()

    # Read the layout
    if not Path(args.gds).is_file() or Path(args.gds).stat().st_size == 0:
        print(f"tm2_spacing: ERROR: {args.gds}: GDS not found or empty")
        print("tm2_spacing: FAIL, the layout could not be read")
        return 1
    print(f"tm2_spacing: reading {args.gds}")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"tm2_spacing: ERROR: {error}")
        print("tm2_spacing: FAIL, the layout could not be read")
        return 1
    tops = [cell for cell in layout.top_cells() if args.top is None or cell.name == args.top]
    if len(tops) != 1 or layout.cells() == 0:
        print(f"tm2_spacing: ERROR: top cells {[cell.name for cell in layout.top_cells()]}, "
              f"wanted {'one' if args.top is None else args.top}")
        print("tm2_spacing: FAIL, no single top cell")
        return 1
    top = tops[0]
    dbu = layout.dbu
    print(f"tm2_spacing: top cell {top.name}, {layout.cells()} cells, database unit {dbu} um")

    # Collect TopMetal2 flat, merged into shapes
    index = layout.find_layer(*TOPMETAL2)
    shapes = kdb.Region()
    if index is not None:
        shapes = kdb.Region(top.begin_shapes_rec(index)).merged()
    count = shapes.count()
    print(f"tm2_spacing: {count} TopMetal2 shapes ({TOPMETAL2[0]}/{TOPMETAL2[1]})")

    # Take the shapes that have a part wider than the limit
    half = int(round(WIDE_UM / 2 / dbu))
    wide = shapes.interacting(shapes.sized(-half))
    print(f"tm2_spacing: {wide.count()} shapes wider than {WIDE_UM} um")

    # Find pairs of separate shapes closer than the space that run side by side long enough
    pairs = shapes.isolated_check(int(round(SPACE_UM / dbu)), False, kdb.Metrics.Projection, None,
                                  int(round(RUN_UM / dbu)) + 1, None)
    violations = []
    for pair in pairs.each():
        touches_wide = any(wide.interacting(kdb.Region(edge.bbox().enlarged(1, 1))).count()
                           for edge in (pair.first, pair.second))
        if touches_wide:
            violations.append(pair)

    # Report
    lines = [f"layout {args.gds}, top cell {top.name}",
             f"layer TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]}: {count} shapes, {wide.count()} wider than {WIDE_UM} um",
             f"rule: space below {SPACE_UM} um over a run of more than {RUN_UM} um beside a line wider than "
             f"{WIDE_UM} um",
             f"violations {len(violations)}"]
    for pair in violations[:50]:
        box = pair.bbox()
        lines.append(f"  space {pair.distance() * dbu:.3f} um, run {max(pair.first.length(), pair.second.length()) * dbu:.1f} um "
                     f"at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"tm2_spacing: {line}")
    print(f"tm2_spacing: report in {report}")
    if violations:
        print(f"tm2_spacing: FAIL, {len(violations)} TopMetal2 pairs too close beside a wide line")
        return 1
    print(f"tm2_spacing: PASS, {count} TopMetal2 shapes, none too close beside a wide line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
