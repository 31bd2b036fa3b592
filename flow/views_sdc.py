#!/usr/bin/env python3
"""Flattened SDC of one mode"""

import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
SCRIPT_DIR = re.compile(r"^\s*set\s+(\w+)\s+\[file dirname \[info script\]\]\s*$")
ARRIVAL_CALL = re.compile(r"\[(at_mean_arrival|mean_clock_arrival)\s+(\w+)\]")
ENVIRONMENT = re.compile(r"::env\((\w+)\)")


def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        for line in source:
            if line.strip():
                clock, value = line.rstrip("\n").split("\t", 1)
                arrivals[clock] = value
    return arrivals


def expand(path, root, options, depth=0):
    if depth > 8:
        sys.exit(f"views_sdc: sources nest too deep at {path}")
    folder = os.path.dirname(path)
    variables = {}
    lines = []
    with open(path) as source:
        text = source.read().splitlines()
    for line in text:
        # Keep the folder variables for the source lines only
        match = SCRIPT_DIR.match(line)
        if match:
            variables[match.group(1)] = folder
            continue

        match = SOURCE.match(line)
        if match:
            target = match.group(1)
            for name, value in variables.items():
                target = target.replace("${" + name + "}", value).replace("$" + name, value)
            if "$" in target:
                sys.exit(f"views_sdc: {path}: cannot resolve the path in '{line.strip()}'")
            target = os.path.normpath(target)
            inside = not os.path.relpath(os.path.abspath(target), root).startswith("..")
            if inside:
                print(f"views_sdc: inline {target}")
                lines.append("")
                lines.append(f"# Inlined from {os.path.relpath(os.path.abspath(target), root)}")
                lines.extend(expand(target, root, options, depth + 1))
                lines.append("")
            elif options.arrivals is None:
                print(f"views_sdc: keep the source of {target}")
                lines.append(f"source {target}")
            else:
                print(f"views_sdc: drop the source of {target}, its arrivals are resolved")
            continue

        if options.drop_driving_cell and re.match(r"^\s*set_driving_cell\b", line):
            print(f"views_sdc: drop '{line.strip()}'")
            continue
        if options.drop_case_analysis and re.match(r"^\s*set_case_analysis\b", line):
            print(f"views_sdc: drop '{line.strip()}'")
            continue

        line = resolve_environment(line, options.environment)
        if options.arrivals is not None:
            line = resolve_arrivals(line, options.arrivals, path)
        for name in variables:
            if re.search(r"\$\{?" + name + r"\b", line):
                sys.exit(f"views_sdc: {path}: ${name} is used outside a source line")
        lines.append(line)
    return lines


def resolve_arrivals(line, arrivals, path):
    def replace(match):
        procedure, clock = match.groups()
        if procedure != "at_mean_arrival" or clock not in arrivals:
            sys.exit(f"views_sdc: {path}: no resolved value for [{procedure} {clock}]")
        return f"[list {arrivals[clock]}]"

    return ARRIVAL_CALL.sub(replace, line)


def resolve_environment(line, values):
    for name, value in values.items():
        line = line.replace(f"[info exists ::env({name})]", "1")
        line = line.replace(f"${{::env({name})}}", value).replace(f"$::env({name})", value)
    return line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--drop-driving-cell", action="store_true")
    parser.add_argument("--drop-case-analysis", action="store_true")
    parser.add_argument("--arrivals", help="file of clock, tab, resolved at_mean_arrival arguments")
    parser.add_argument("--env", action="append", default=[], metavar="NAME=VALUE",
                        help="environment variable of the constraints, written in as a constant")
    parser.add_argument("--root", default=".")
    options = parser.parse_args()
    options.environment = {}
    for entry in options.env:
        name, separator, value = entry.partition("=")
        if not separator or not re.fullmatch(r"[\w.+-]+", value):
            sys.exit(f"views_sdc: --env {entry} is not NAME=VALUE with a plain value")
        options.environment[name] = value
        print(f"views_sdc: {name} = {value}")
    if options.arrivals is not None:
        options.arrivals = read_arrivals(options.arrivals)
    root = os.path.abspath(options.root)

    # Expand every source line of the project's files
    lines = expand(options.sdc, root, options)
    header = f"# Flattened from {os.path.relpath(os.path.abspath(options.sdc), root)}"
    text = "\n".join([header] + lines).rstrip() + "\n"
    text = re.sub(r"\n{3,}", "\n\n", text)

    # Refuse a constraint that still reads the environment
    # A view must time the same for every reader, whatever its shell exports.
    left = sorted(set(ENVIRONMENT.findall(text)))
    if left:
        sys.exit(f"views_sdc: the constraints read {', '.join(left)} from the environment; give each with --env")

    # Refuse an arrival call whose procedure is no longer sourced
    if options.arrivals is not None and ARRIVAL_CALL.search(text):
        sys.exit("views_sdc: a clock arrival call is left unresolved")

    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as target:
        target.write(text)
    print(f"views_sdc: wrote {options.output}, {text.count(chr(10))} lines")


if __name__ == "__main__":
    main()
