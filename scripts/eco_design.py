#!/usr/bin/env python3
# Design description of a patched source copy

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="folder of the patched sources, relative to the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    copy = args.copy.rstrip("/")

    # Point the sources, the model, the bench and its cases into the copy
    design = json.loads(Path(copy, "design.json").read_text())
    design["files"] = [f"{copy}/{path}" for path in design["files"]]
    design["inc"] = [f"{copy}/{path}" for path in design["inc"]]
    if design["model"]:
        design["model"] = f"{copy}/{design['model']}"
    bench = design["bench"]
    bench["files"] = [f"{copy}/{path}" for path in bench["files"]]
    bench["inc"] = [f"{copy}/{path}" for path in bench["inc"]]
    bench["data"] = [f"{copy}/{path}" for path in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={copy}/tests/cases" for entry in bench["plusargs"]]

    # Check that every named file is there
    named = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]
    if design["model"]:
        named.append(design["model"])
    for path in named:
        if not Path(path).exists():
            raise SystemExit(f"eco_design: {path} is missing")
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {args.out} names {len(design['files'])} sources and {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
