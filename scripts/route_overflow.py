#!/usr/bin/env python3
# Overflow of every global route

import argparse
import re
import sys
from pathlib import Path

INTEGER = re.compile(r"[+-]?\d+")
UNREADABLE = object()


def say(message):
    print(f"route_overflow: {message}", flush=True)


def read_text(path, problems):
    """A file's text, or None with the problem noted when it is missing or unreadable"""
    try:
        return path.read_text()
    except FileNotFoundError:
        problems.append(f"{path.name} is missing")
    except (OSError, UnicodeDecodeError) as error:
        problems.append(f"cannot read {path.name}: {error}")
    return None


def read_metrics(path, problems):
    """Keys and integer values of one metrics file, or None when the file is missing"""
    text = read_text(path, problems)
    if text is None:
        return None
    metrics = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            problems.append(f"{path.name} line {number} is not a key and a value: '{line}'")
            continue
        key, value = fields
        if key in metrics:
            problems.append(f"{path.name} gives {key} twice")

        # Keep an unreadable value as such, so that it is neither taken as zero nor reported as missing
        if not INTEGER.fullmatch(value):
            problems.append(f"{path.name}: {key} is '{value}', not an integer")
            metrics[key] = UNREADABLE
        elif int(value) < 0:
            problems.append(f"{path.name}: {key} is {value}, a negative count")
            metrics[key] = UNREADABLE
        else:
            metrics[key] = int(value)
    return metrics


def read_rounds(path, problems):
    """Round numbers listed in the repair record, in order"""
    text = read_text(path, problems)
    if text is None:
        return None
    rounds = []
    unparsed = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != 10:
                raise ValueError
            float(fields[2])
            float(fields[3])
            int(fields[4])
            int(fields[5])
            for value in fields[6:]:
                float(value)
            rounds.append(int(fields[0]))
        except ValueError:
            problems.append(f"{path.name} line {number} is not 'round database setup hold slew load' and four corner slacks: '{line}'")
            unparsed += 1
    if not rounds and not unparsed:
        problems.append(f"{path.name} lists no repair round")
    return rounds


def shown(value):
    if value is UNREADABLE:
        return "unreadable"
    return "missing" if value is None else str(value)


def require(metrics, keys, name, problems):
    missing = [key for key in keys if key not in metrics]
    if missing:
        problems.append(f"{name} lacks {', '.join(missing)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="reports folder of the layout flow")
    parser.add_argument("--eco-reports", help="reports folder of a metal-only ECO on the layout")
    parser.add_argument("--rst", help="write the table as an RST list-table")
    args = parser.parse_args()
    reports = Path(args.reports)
    problems = []

    # Drop a table left by an earlier run
    if args.rst and Path(args.rst).exists():
        Path(args.rst).unlink()

    if not reports.is_dir():
        say(f"FAIL, no reports folder {reports}")
        return 1

    # Each global route as name, metrics, overflow key, and the keys of the detailed route after it
    routes = []
    sources = []

    # Read the routing stage
    route = read_metrics(reports / "route.metrics", problems)
    if route is not None:
        sources.append(("route.metrics", route))
        require(route, ["overflow_route_first", "overflow_route_repaired", "violations_route",
                        "notch_port_markers_route"], "route.metrics", problems)
        routes.append(("route_first", route, "overflow_route_first", None, None))
        routes.append(("route_repaired", route, "overflow_route_repaired", "violations_route",
                       "notch_port_markers_route"))

    # Read the repair rounds
    # Every round but the last listed one repaired and routed. The last may have only been timed, so its
    # metrics are read where they exist.
    listed = read_rounds(reports / "repair.rpt", problems) or []
    found = {}
    for path in sorted(reports.glob("repair_*.metrics")):
        match = re.fullmatch(r"repair_(\d+)\.metrics", path.name)
        if not match:
            problems.append(f"{path.name} does not name a repair round")
            continue
        found[int(match.group(1))] = path
    for round_number in listed[:-1]:
        if round_number not in found:
            problems.append(f"repair.rpt lists round {round_number} as repaired, but "
                            f"repair_{round_number}.metrics is missing")
    for round_number in sorted(found):
        name = f"repair_{round_number}"
        metrics = read_metrics(found[round_number], problems)
        if metrics is None:
            continue
        sources.append((f"{name}.metrics", metrics))
        if round_number not in listed:
            say(f"note: {name}.metrics is not listed in repair.rpt")
        require(metrics, [f"overflow_{name}", f"violations_{name}", f"notch_port_markers_{name}"],
                f"{name}.metrics", problems)
        routes.append((name, metrics, f"overflow_{name}", f"violations_{name}", f"notch_port_markers_{name}"))

    # Read the trunk ECO rounds
    trunk = read_metrics(reports / "trunk_eco.metrics", problems)
    if trunk is not None:
        sources.append(("trunk_eco.metrics", trunk))
        count = trunk.get("rounds")
        if count is None:
            problems.append("trunk_eco.metrics lacks rounds")
        elif count is not UNREADABLE:
            for key in trunk:
                match = re.fullmatch(r"\w+_trunk_eco_(\d+)", key)
                if match and not 1 <= int(match.group(1)) <= count:
                    problems.append(f"trunk_eco.metrics gives {key}, beyond its {count} rounds")
            for round_number in range(1, count + 1):
                name = f"trunk_eco_{round_number}"
                require(trunk, [f"overflow_{name}", f"violations_{name}", f"notch_port_markers_{name}"],
                        "trunk_eco.metrics", problems)
                routes.append((name, trunk, f"overflow_{name}", f"violations_{name}",
                               f"notch_port_markers_{name}"))

    # Read the ECO's route of its changed nets, which holds every other net as routed above
    if args.eco_reports:
        eco = read_metrics(Path(args.eco_reports) / "eco.metrics", problems)
        if eco is not None:
            sources.append(("eco.metrics", eco))
            require(eco, ["overflow_eco", "violations_eco", "held_markers_eco"], "eco.metrics", problems)
            routes.append(("eco", eco, "overflow_eco", "violations_eco", "held_markers_eco"))

    # Report each global route and the detailed route after it
    rows = []
    for name, metrics, overflow_key, violations_key, notch_key in routes:
        overflow = metrics.get(overflow_key)
        violations = metrics.get(violations_key) if violations_key else None
        notch = metrics.get(notch_key) if notch_key else None
        line = f"{name} {shown(overflow)} gcells over"
        if violations_key:
            line += f", {shown(violations)} violations after the detailed route"
            line += f" ({shown(notch)} " + ("markers on held nets and pins)" if name == "eco" else "port shapes at the notch)")
        else:
            line += ", no detailed route follows"
        say(line)
        if isinstance(overflow, int) and overflow > 0:
            problems.append(f"{name} has {overflow} gcells over the derated capacity")
        if violations_key and isinstance(violations, int) and violations > 0:
            problems.append(f"the detailed route after {name} has {violations} violations")
        rows.append((name, shown(overflow), shown(violations) if violations_key else "-"))

    # Fail on any other overflow or violation count that a file gives
    checked = {(id(metrics), key) for _, metrics, *keys in routes for key in keys if key}
    for file_name, metrics in sources:
        for key, value in metrics.items():
            if (id(metrics), key) not in checked and key.startswith(("overflow_", "violations_")) \
                    and isinstance(value, int) and value > 0:
                problems.append(f"{file_name} gives {key} {value}")

    # Write the table
    if args.rst and rows:
        lines = [".. list-table:: Global routes of the layout flow", "   :header-rows: 1", "",
                 "   * - Route", "     - Gcells over", "     - Violations after the detailed route"]
        for row in rows:
            lines.append(f"   * - {row[0]}")
            lines.extend(f"     - {cell}" for cell in row[1:])
        Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
        Path(args.rst).write_text("\n".join(lines) + "\n")
        say(f"wrote {args.rst}")

    if problems:
        for problem in problems:
            say(f"FAIL, {problem}")
        return 1
    say(f"PASS, {len(routes)} global routes without overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
