#!/usr/bin/env python3
# Long-life set-up

import argparse
import os
import re
import sys
from pathlib import Path

SIGNOFF_OCV = 1.05
END_OF_LIFE = 1.06
EARLY_DERATE = 0.95
DATA_TRANSITION_NS = 1.0
CLOCK_TRANSITION_NS = 0.5
TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_FACTOR = 2.0
CURRENT_SHARE = 0.70


def kit_file(*parts):
    return str(Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", *parts))


def default_liberty():
    files = [kit_file("sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib")
             for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")]
    for macro in ("1P_512x64", "2P_256x32", "1P_256x64"):
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C"):
            files.append(kit_file("sg13g2_sram", "lib", f"RM_IHPSG13_{macro}_c2_bm_bist_{corner}.lib"))
    return files


def read_lef_layers(path):
    layers = {}
    block = None
    name = None
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        if block is None:
            match = re.match(r"(LAYER|VIA|VIARULE|SITE|MACRO|Via|ViaRULE)\s+(\S+)(?!.*;)", line)
            if match:
                block, name = match.group(1).upper(), match.group(2)
                if block == "LAYER":
                    layers[name] = {"table": []}
            continue
        if line == f"END {name}":
            block = None
            continue
        if block != "LAYER":
            continue
        layer = layers[name]
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 2 and "table_open" not in layer:
            layer["width"] = float(words[1])
        elif words[0] == "SPACING" and len(words) == 2:
            layer["spacing"] = float(words[1])
        elif words[0] == "SPACINGTABLE":
            layer["table_open"] = True
        elif words[0] == "WIDTH" and layer.get("table_open"):
            layer["table"].append([float(value) for value in words[1:]])
            if line.endswith(";"):
                layer["table_open"] = False
        elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            layer["current"] = float(words[2])
    return layers


def min_spacing(layer):
    values = []
    if "spacing" in layer:
        values.append(layer["spacing"])
    if layer["table"]:
        values.append(layer["table"][0][1])
    return min(values) if values else None


def liberty_default_transition(path):
    text = Path(path).read_text(errors="replace")
    match = re.search(r"default_max_transition\s*:\s*([0-9.eE+-]+)", text)
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="Write the long-life SDC fragment, clock rule and current limits.")
    parser.add_argument("--lef", default=kit_file("sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--out", default="build/longlife")
    args = parser.parse_args()
    liberty_files = args.liberty or default_liberty()
    out = Path(args.out)
    faults = []

    # Check the derates
    late = round(SIGNOFF_OCV * END_OF_LIFE, 3)
    print(f"longlife: late derate {late}, early derate {EARLY_DERATE}")
    if late < SIGNOFF_OCV or late < 1.0:
        faults.append(f"late derate {late} is below the sign-off derate {SIGNOFF_OCV}")
    if EARLY_DERATE > 1.0:
        faults.append(f"early derate {EARLY_DERATE} is above 1")

    # Check the transitions against Liberty
    for path in liberty_files:
        if not Path(path).is_file():
            faults.append(f"{path}: Liberty file not found")
            continue
        default = liberty_default_transition(path)
        print(f"longlife: {Path(path).name}: default_max_transition {default}")
        if default is None:
            faults.append(f"{path}: no default_max_transition")
            continue
        for kind, value in (("data", DATA_TRANSITION_NS), ("clock", CLOCK_TRANSITION_NS)):
            if value > default:
                faults.append(f"{kind} max transition {value} ns is above {default} ns in {path}")
    if CLOCK_TRANSITION_NS > DATA_TRANSITION_NS:
        faults.append("the clock transition limit is above the data limit")

    # Derive the clock trunk rule
    if not Path(args.lef).is_file():
        sys.exit(f"longlife: {args.lef}: technology LEF not found")
    layers = read_lef_layers(args.lef)
    widths = {}
    spacings = {}
    for name in TRUNK_LAYERS:
        layer = layers.get(name)
        if layer is None or "width" not in layer or min_spacing(layer) is None:
            faults.append(f"{name}: no minimum width or spacing in {args.lef}")
            continue
        widths[name] = round(TRUNK_FACTOR * layer["width"], 3)
        spacings[name] = round(TRUNK_FACTOR * min_spacing(layer), 3)
        print(f"longlife: {name} trunk width {widths[name]} um (minimum {layer['width']}), "
              f"spacing {spacings[name]} um (minimum {min_spacing(layer)})")
        if widths[name] < layer["width"] or spacings[name] < min_spacing(layer):
            faults.append(f"{name}: trunk rule below the LEF minimum")

    # Derive the current limits
    limits = []
    for name, layer in layers.items():
        if "current" not in layer:
            continue
        limit = round(CURRENT_SHARE * layer["current"], 4)
        unit = "mA/cut" if layer.get("type") == "CUT" else "mA/um"
        limits.append((name, layer.get("type", "").lower(), layer["current"], limit, unit))
        if limit > layer["current"] or limit <= 0:
            faults.append(f"{name}: current limit {limit} against {layer['current']} {unit} in the LEF")
    print(f"longlife: current limits for {len(limits)} layers at {CURRENT_SHARE:.0%} of the LEF figures")
    if not limits:
        faults.append(f"no DCCURRENTDENSITY in {args.lef}")

    # Refuse anything looser than the kit
    if faults:
        for fault in faults:
            print(f"longlife: ERROR: {fault}", file=sys.stderr)
        sys.exit(f"longlife: refused, {len(faults)} value(s) looser than the kit; nothing written")

    # Write the SDC fragment
    out.mkdir(parents=True, exist_ok=True)
    (out / "longlife.sdc").write_text(
        "# Long-life set-up\n"
        f"# Late derate {SIGNOFF_OCV} x {END_OF_LIFE}: sign-off OCV with end-of-life ageing on top.\n"
        f"set_timing_derate -late -cell_delay {late}\n"
        f"set_timing_derate -late -net_delay {late}\n"
        f"set_timing_derate -early -cell_delay {EARLY_DERATE}\n"
        f"set_timing_derate -early -net_delay {EARLY_DERATE}\n"
        "\n"
        "# Limit transitions\n"
        f"set_max_transition {DATA_TRANSITION_NS} [current_design]\n"
        f"set_max_transition -clock_path {CLOCK_TRANSITION_NS} [all_clocks]\n")

    # Write the clock trunk rule
    width_list = " ".join(f"{name} {value}" for name, value in widths.items())
    spacing_list = " ".join(f"{name} {value}" for name, value in spacings.items())
    (out / "clock_ndr.tcl").write_text(
        "# Clock trunk rule\n"
        f"create_ndr -name clock_trunk -width {{{width_list}}} -spacing {{{spacing_list}}}\n")

    # Write the current limits
    rows = ["layer,type,lef_ma,limit_ma,unit"]
    rows += [f"{name},{kind},{lef},{limit},{unit}" for name, kind, lef, limit, unit in limits]
    (out / "current_limits.csv").write_text("\n".join(rows) + "\n")
    print(f"longlife: wrote longlife.sdc, clock_ndr.tcl and current_limits.csv in {out}")


if __name__ == "__main__":
    main()
