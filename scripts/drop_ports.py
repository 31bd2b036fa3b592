#!/usr/bin/env python3
# Drop output ports from a netlist

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some ports of its top turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Find the top module's header
    header = re.search(r"module\s+\\?%s\s*(#\s*\(.*?\)\s*)?\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(2).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"drop_ports: {args.top} has no port {' '.join(missing)}")

    # Take the ports out of the list
    kept = ", ".join(port for port in ports if port not in args.port)
    start, end = header.span(2)
    text = text[:start] + kept + text[end:]

    # Declare them as wires instead
    for port in args.port:
        pattern = re.compile(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire {match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
        print(f"drop_ports: {port} is now a wire")
    Path(args.copy).write_text(text)


if __name__ == "__main__":
    main()
