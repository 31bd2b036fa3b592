#!/usr/bin/env python3
"""Timing models beside the block's own paths"""

import argparse
import bisect
import math
import os
import re
import sys

# Output load of the port constraints, in pF
LOAD = 0.020

# Slack kept in hand on each side of the clk_reg window, in ns
# The views' extraction reads hold up to 0.02 ns better than the sign-off's (run V1).
WINDOW_MARGIN = 0.02

# Modes whose window is held to the promise
# The promise covers functional operation at both grades. Scan shift is a test mode, so its
# window is printed and tabulated but never fails the run.
PROMISED_MODES = ("func", "func130")


def report_field(block, pattern, name, where, number=True):
    # Stop on a path that lacks a line, rather than on a traceback
    found = re.search(pattern, block, re.M)
    if not found:
        sys.exit(f"views_compare: {where} has no {name} line, so the report cannot be read")
    if not number:
        return found.group(1)
    try:
        return float(found.group(1))
    except ValueError:
        sys.exit(f"views_compare: {where} gives {found.group(1)} as its {name}, so the report cannot be read")


def read_paths(path):
    # Each path of a report: its ends, type, clock edges, input delay, arrival, uncertainty and slack
    if not os.path.isfile(path):
        sys.exit(f"views_compare: no report at {path}")
    with open(path) as source:
        text = source.read()
    paths = []
    for number, block in enumerate(text.split("Startpoint: ")[1:], 1):
        where = f"path {number} of {path}"
        found = {"start": report_field(block, r"\A(\S+)", "startpoint", where, number=False),
                 "end": report_field(block, r"Endpoint: (\S+)", "endpoint", where, number=False),
                 "type": report_field(block, r"Path Type: (\w+)", "path type", where, number=False)}
        edges = re.findall(r"^\s*\S+\s+(\S+)\s+clock (\S+) \((?:rise|fall) edge\)", block, re.M)
        if len(edges) < 2:
            sys.exit(f"views_compare: {where} has no launch and capture clock edges, so the report cannot be read")
        found["launch"], found["capture"] = float(edges[0][0]), float(edges[1][0])
        found["launch_clock"], found["clock"] = edges[0][1], edges[1][1]
        delay = re.search(r"^\s*\S+\s+(\S+) [v^] input external delay", block, re.M)
        found["input"] = float(delay.group(1)) if delay else None
        found["arrival"] = report_field(block, r"^\s+(\S+)\s+data arrival time", "data arrival time", where)
        found["uncertainty"] = abs(report_field(block, r"^\s*(\S+)\s+\S+\s+clock uncertainty",
                                                "clock uncertainty", where))
        found["slack"] = report_field(block, r"^\s+(\S+)\s+slack", "slack", where)
        paths.append(found)
    return paths


def block_figure(path, port):
    # Setup and hold as seen at the port, without the clock uncertainty, or the clock-to-output delay
    if path["start"] == port:
        if path["type"] == "max":
            return path["capture"] - path["uncertainty"] - path["input"] - path["slack"]
        return path["input"] - path["capture"] - path["uncertainty"] - path["slack"]
    return path["arrival"] - path["launch"]


def read_liberty(path):
    if not os.path.isfile(path):
        sys.exit(f"views_compare: no timing model at {path}")
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    templates = {}
    for found in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        templates[found.group(1)] = found.group(2)
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        pins[name] = text[start:end]
    return templates, pins


def groups(text, name):
    # Bodies of the groups of one kind, matched brace by brace
    for start in re.finditer(name + r"\s*\([^)]*\)\s*\{", text):
        depth, index = 1, start.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield text[start.start():index]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def table_value(templates, body, at):
    # Look a table up at the named variables, two-dimensional or one
    template = re.match(r"\s*\(\s*(\w+)\s*\)", body).group(1)
    variables = re.findall(r"variable_\d\s*:\s*(\w+)", templates.get(template, ""))
    indexes = [numbers(found) for found in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", templates.get(template, ""))]
    own = [numbers(found) for found in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body.split("values")[0])]
    indexes = own or indexes
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", body.split("values", 1)[1])]
    if template == "scalar" or not variables:
        return rows[0][0]
    points = [at[variable] for variable in variables]
    if len(variables) == 1:
        return interpolate(indexes[0], rows[0], points[0])
    column = [interpolate(indexes[1], row, points[1]) for row in rows]
    return interpolate(indexes[0], column, points[0])


def model_figure(templates, pins, port, clock, check):
    # The model's setup or hold at the port, or its late or early clock-to-output, at zero slew
    text = pins.get(port)
    if text is None:
        sys.exit(f"views_compare: no pin {port} in the model")
    capacitance = float(re.search(r"\bcapacitance\s*:\s*(\S+);", text).group(1))
    at = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
          "total_output_net_capacitance": capacitance + LOAD}
    results = []
    for body in groups(text, "timing"):
        related = re.search(r"related_pin\s*:\s*\"([^\"]*)\"", body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not related or related.group(1) != clock or not kind:
            continue
        early = "sdf_cond" in body
        wanted = {"setup": ("setup_rising", ("rise_constraint", "fall_constraint")),
                  "hold": ("hold_rising", ("rise_constraint", "fall_constraint")),
                  "late": ("rising_edge", ("cell_rise", "cell_fall")),
                  "early": ("rising_edge", ("cell_rise", "cell_fall"))}[check]
        if kind.group(1) != wanted[0] or (check == "late" and early) or (check == "early" and not early):
            continue
        for table in wanted[1]:
            for found in groups(body, table):
                results.append(table_value(templates, found[len(table):], at))
    if not results:
        return None
    return min(results) if check == "early" else max(results)


def crossing_window(paths):
    # How far clk_reg may arrive before and after clk at their ports, each with the slack that bounds it
    # A later clk_reg adds to the setup and takes from the hold of the paths from clk to clk_reg,
    # and does the reverse on the paths from clk_reg to clk.
    worst = {}
    for path in paths:
        key = (path["launch_clock"], path["clock"], "setup" if path["type"] == "max" else "hold")
        if key not in worst or path["slack"] < worst[key]:
            worst[key] = path["slack"]
    bounds = {"early": [("clk_reg", "clk", "hold"), ("clk", "clk_reg", "setup")],
              "late": [("clk", "clk_reg", "hold"), ("clk_reg", "clk", "setup")]}
    window = {}
    for side, keys in bounds.items():
        missing = [key for key in keys if key not in worst]
        if missing:
            sys.exit(f"views_compare: no {missing[0][2]} path from {missing[0][0]} to {missing[0][1]} in the crossing report")
        key = min(keys, key=lambda found: worst[found])
        window[side] = (worst[key], key)
    return window


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--model", action="append", required=True, help="MODE_CORNER")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--promise-early", type=float, required=True, help="ns")
    parser.add_argument("--promise-late", type=float, required=True, help="ns")
    options = parser.parse_args()
    ports = options.ports.split()

    # Read each model and the block's paths of the same mode and corner
    figures, ends = {}, {}
    for model in options.model:
        templates, pins = read_liberty(os.path.join(options.views, f"ondes_plx_{model}.lib"))
        paths = read_paths(os.path.join(options.views, "work", f"compare_{model}.rpt"))
        for path in paths:
            port = path["start"] if path["start"] in ports else path["end"]
            if port not in ports:
                sys.exit(f"views_compare: a path of {model} touches none of the ports")
            inward = path["start"] == port
            check = ("setup" if path["type"] == "max" else "hold") if inward else \
                ("late" if path["type"] == "max" else "early")
            block = block_figure(path, port)
            value = model_figure(templates, pins, port, path["clock"], check)
            figures[(port, check, model)] = (value, block)
            ends[(port, check, model)] = path["end"] if inward else path["start"]
            shown = "none" if value is None else f"{value:.4f}"
            print(f"views_compare: {model} {port} {check} against {path['clock']}: model {shown}, "
                  f"block {block:.4f}, {'to' if inward else 'from'} {ends[(port, check, model)]}")

    # Read the paths between clk and clk_reg, and the window that they leave
    windows = {}
    for model in options.model:
        crossing = os.path.join(options.views, "work", f"crossing_{model}.rpt")
        paths = [path for path in read_paths(crossing) if {path["launch_clock"], path["clock"]} == {"clk", "clk_reg"}]
        windows[model] = crossing_window(paths)
        for side, (slack, (launch, capture, check)) in windows[model].items():
            print(f"views_compare: {model} clk_reg {side} by {slack:.4f} ns at most, {check} from {launch} to {capture}")

    # Tabulate model and block side by side, in ns
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - port", "     - check"]
    lines += [f"     - {model.replace('_', ' ')}" for model in options.model]
    worst = 0.0
    for port in ports:
        for check in ("setup", "hold", "late", "early"):
            if not any((port, check, model) in figures for model in options.model):
                continue
            label = {"setup": "setup", "hold": "hold", "late": "clock to output, late",
                     "early": "clock to output, early"}[check]
            lines += [f"   * - ``{port}``", f"     - {label}"]
            for model in options.model:
                value, block = figures.get((port, check, model), (None, None))
                if block is None:
                    lines.append("     - no path")
                elif value is None:
                    lines.append(f"     - no arc / {block:.3f}")
                else:
                    worst = max(worst, abs(value - block))
                    lines.append(f"     - {value:.3f} / {block:.3f}")

    # Tabulate the clk_reg window of each mode over its corners
    # Each limit keeps the margin and is rounded inward to 10 ps.
    modes = []
    for model in options.model:
        mode = model.rsplit("_", 1)[0]
        if mode not in modes:
            modes.append(mode)
    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - mode", "     - clk_reg early, at most",
              "     - set by", "     - clk_reg late, at most", "     - set by"]
    promise = {"early": options.promise_early, "late": options.promise_late}
    failures = [f"views_compare: FAIL, no model of mode {mode}, so its clk_reg window is unchecked"
                for mode in PROMISED_MODES if mode not in modes]
    for mode in modes:
        lines.append(f"   * - {mode}")
        for side in ("early", "late"):
            model, (slack, (launch, capture, check)) = min(
                ((model, windows[model][side]) for model in options.model if model.rsplit("_", 1)[0] == mode),
                key=lambda found: found[1][0])
            limit = math.floor(round((slack - WINDOW_MARGIN) * 100, 6)) / 100
            corner = model.rsplit("_", 1)[1]
            lines += [f"     - {limit:.2f} ns", f"     - {check} from {launch} to {capture}, {corner}, {slack:.3f} ns"]
            print(f"views_compare: {mode} window, clk_reg {side} by at most {limit:.2f} ns, "
                  f"set by {check} from {launch} to {capture} at {corner} ({slack:.4f} ns)")
            if limit < promise[side] - 1e-6:
                message = f"{mode} window, clk_reg {side} by at most {limit:.2f} ns, under the promised {promise[side]:.2f} ns"
                if mode in PROMISED_MODES:
                    failures.append(f"views_compare: FAIL, {message}")
                else:
                    print(f"views_compare: {message}, not held since scan shift is a test mode")
    with open(options.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"views_compare: {len(figures)} figures, model and block at most {worst * 1000:.1f} ps apart, {options.output}")

    # Fail only once the report is written, so that it can be read
    if failures:
        sys.exit("\n".join(failures))
    print(f"views_compare: {' and '.join(PROMISED_MODES)} windows keep the promise of "
          f"{options.promise_early:.2f} ns early and {options.promise_late:.2f} ns late")


if __name__ == "__main__":
    main()
