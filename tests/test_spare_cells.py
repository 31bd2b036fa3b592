#!/usr/bin/env python3
"""Damaged-layout test of scripts/spare_cells.py"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

KINDS = (("inv", "sg13g2_inv_2"), ("nand2", "sg13g2_nand2_1"), ("nor2", "sg13g2_nor2_1"), ("and2", "sg13g2_and2_1"),
         ("or2", "sg13g2_or2_1"), ("xor2", "sg13g2_xor2_1"), ("xnor2", "sg13g2_xnor2_1"), ("aoi21", "sg13g2_a21oi_1"),
         ("oai21", "sg13g2_o21ai_1"), ("mux2", "sg13g2_mux2_1"), ("buf_weak", "sg13g2_buf_1"),
         ("buf_strong", "sg13g2_buf_4"), ("flop0", "sg13g2_sdfrbpq_1"), ("flop1", "sg13g2_sdfrbpq_1"),
         ("clock_gate", "sg13g2_slgcp_1"))

# Inputs, output and width in sites of the kit cells in the sample
CELLS = {
    "sg13g2_inv_2": (("A",), "Y", 4),
    "sg13g2_nand2_1": (("A", "B"), "Y", 4),
    "sg13g2_nor2_1": (("A", "B"), "Y", 4),
    "sg13g2_and2_1": (("A", "B"), "X", 5),
    "sg13g2_or2_1": (("A", "B"), "X", 5),
    "sg13g2_xor2_1": (("A", "B"), "X", 8),
    "sg13g2_xnor2_1": (("A", "B"), "Y", 8),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), "Y", 5),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), "Y", 5),
    "sg13g2_mux2_1": (("A0", "A1", "S"), "X", 10),
    "sg13g2_buf_1": (("A",), "X", 4),
    "sg13g2_buf_4": (("A",), "X", 8),
    "sg13g2_buf_8": (("A",), "X", 13),
    "sg13g2_sdfrbpq_1": (("CLK", "D", "RESET_B", "SCD", "SCE"), "Q", 35),
    "sg13g2_slgcp_1": (("CLK", "GATE", "SCE"), "GCLK", 17),
    "sg13g2_tielo": ((), "L_LO", 4),
    "sg13g2_tiehi": ((), "L_HI", 4),
    "sg13g2_fill_2": ((), None, 2),
}

DBU = 1000
SITE = 480
ROW_HEIGHT = 3780
ROW_START = (5280, 7560)
ROWS = 44
ROW_SITES = 640


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Sample:
    def __init__(self):
        self.components = []
        self.instances = []
        self.nets = {}
        self.manifest = []

    def place(self, name, master, row, site, status="PLACED"):
        x = ROW_START[0] + site * SITE
        y = ROW_START[1] + row * ROW_HEIGHT
        orient = "N" if row % 2 == 0 else "FS"
        self.components.append(f"    - {def_name(name)} {master} + {status} ( {x} {y} ) {orient} ;")
        return x, y, orient

    def add(self, name, master, pins, row, site, status="PLACED"):
        place = self.place(name, master, row, site, status)
        self.instances.append((master, name, pins))
        for pin, net in pins.items():
            self.nets.setdefault(net, ["SIGNAL", []])[1].append((name, pin))
        return place

    def netlist(self, ports):
        lines = [f"module sample ({','.join(chr(10) + '    ' + port for port in ports).lstrip()});"]
        lines += [f" input {port};" for port in ports]
        lines.append("")
        lines += [f" wire {escaped(net)};" for net in sorted(self.nets) if net not in ports]
        lines.append("")
        for master, name, pins in self.instances:
            body = ",\n    ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
            lines.append(f" {master} {escaped(name)} ({body});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def layout(self, ports):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sample ;",
                 f"UNITS DISTANCE MICRONS {DBU} ;",
                 f"DIEAREA ( 0 0 ) ( {2 * ROW_START[0] + ROW_SITES * SITE} {2 * ROW_START[1] + ROWS * ROW_HEIGHT} ) ;"]
        for row in range(ROWS):
            lines.append(f"ROW ROW_{row} CoreSite {ROW_START[0]} {ROW_START[1] + row * ROW_HEIGHT} "
                         f"{'N' if row % 2 == 0 else 'FS'} DO {ROW_SITES} BY 1 STEP {SITE} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        lines += self.components
        lines.append("END COMPONENTS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, (use, connections) in sorted(self.nets.items()):
            pins = [f"( PIN {net} )"] if net in ports else []
            pins += [f"( {def_name(name)} {pin} )" for name, pin in connections]
            lines.append(f"    - {def_name(net)} {' '.join(pins)} + USE {use} ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def build_sample(revision):
    sample = Sample()
    ports = ["clk", "d", "rst_n", "scan_en"]

    # Place four spare groups, each tie holding at most eight inputs
    for group, (row, site) in enumerate(((6, 40), (6, 360), (30, 40), (30, 360))):
        number = f"{group:03d}"
        loads = []
        cells = []
        for kind, master in KINDS:
            name = f"spare_g{number}_{kind}"
            cells.append((kind, name, master))
            loads += [(name, pin) for pin in CELLS[master][0]]
        ties = [(f"spare_g{number}_tie{k}", loads[8 * k:8 * k + 8]) for k in range((len(loads) + 7) // 8)]
        cells += [("tie", name, "sg13g2_tielo") for name, _ in ties]
        nets = {load: f"{tie}_low" for tie, chunk in ties for load in chunk}
        line, column = row, site
        for kind, name, master in cells:
            width = CELLS[master][2]
            if column + width > site + 120:
                line, column = line + 1, site
            if kind == "tie":
                pins = {"L_LO": f"{name}_low"}
            else:
                pins = {pin: nets[(name, pin)] for pin in CELLS[master][0]}
            x, y, orient = sample.add(name, master, pins, line, column)
            sample.manifest.append(f"{number}\t{kind}\t{name}\t{master}\t{x / DBU:.2f}\t{y / DBU:.2f}\t{orient}")
            column += width

    # Spread the logic: a clock buffer, flip-flops on its leaf and gates between the groups
    sample.add("clkbuf_0_clk", "sg13g2_buf_8", {"A": "clk", "X": "clk_leaf"}, 20, 200)
    sample.nets["clk"][0] = sample.nets["clk_leaf"][0] = "CLOCK"
    for bit in range(8):
        sample.add(f"core.count[{bit}]$_DFF_P_", "sg13g2_sdfrbpq_1",
                   {"CLK": "clk_leaf", "D": "d", "RESET_B": "rst_n", "SCD": "d", "SCE": "scan_en",
                    "Q": f"core.count[{bit}]"}, 16 + bit, 250)
    for row in range(0, ROWS, 6):
        for site in range(0, ROW_SITES - 40, 90):
            name = f"core.logic_{row}_{site}"
            sample.add(name, "sg13g2_nand2_1", {"A": "d", "B": "scan_en", "Y": name}, row, site + 20)
            sample.place(f"FILLER_{row}_{site}", "sg13g2_fill_2", row, site + 24)

    # Put the revision pairs side by side, with the used output of each read by a buffer
    for bit in range(8):
        side = "high" if revision >> bit & 1 else "low"
        net = f"regs.revision_value[{bit}]"
        for tie, master, pin, site in (("high", "sg13g2_tiehi", "L_HI", 100 + 10 * bit),
                                       ("low", "sg13g2_tielo", "L_LO", 104 + 10 * bit)):
            sample.add(f"regs.revision.g_bit[{bit}].tie_{tie}", master, {pin: net} if tie == side else {},
                       40, site, "FIXED")
        sample.add(f"regs.read_{bit}", "sg13g2_buf_1", {"A": net}, 41, 100 + 10 * bit)

    manifest = "group\tkind\tname\tmaster\tx\ty\torient\n" + "\n".join(sample.manifest) + "\n"
    return {"def": sample.layout(ports), "netlist": sample.netlist(ports), "manifest": manifest}


def spare_rows(manifest):
    return [line.split("\t") for line in manifest.splitlines()[1:]
            if line.strip() and not line.startswith("#") and line.split("\t")[1] != "tie"]


def instance(text, name):
    match = re.search(rf"^ *(\S+) +\\?{re.escape(name)} *\((.*?)\);", text, re.M | re.S)
    if not match:
        raise ValueError(f"{name} not found in the netlist")
    return match


def pins_of(match):
    return re.findall(r"\.(\w+)\(((?:\\\S+ )|[^()]*)\)", match.group(2))


def set_pins(text, name, pins):
    match = instance(text, name)
    body = ",\n    ".join(f".{pin}({net})" for pin, net in pins)
    return text[:match.start(2)] + body + text[match.end(2):]


def split_nets(text):
    start = re.search(r"^NETS \d+ ;", text, re.M).end()
    end = re.search(r"^END NETS", text, re.M).start()
    return text[:start], text[start:end], text[end:]


def drop_connection(text, name, pin):
    head, nets, tail = split_nets(text)
    nets, count = re.subn(rf"\( {re.escape(def_name(name))} {re.escape(pin)} \) ?", "", nets)
    if count != 1:
        raise ValueError(f"{name} {pin} is on {count} nets of the DEF")
    return head + nets + tail


def add_connection(text, net, name, pin):
    head, nets, tail = split_nets(text)
    nets, count = re.subn(rf"^(\s*- {re.escape(net)} )", lambda match: f"{match.group(1)}( {def_name(name)} {pin} ) ",
                          nets, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"net {net} not in the DEF")
    return head + nets + tail


def move_component(text, name, sites):
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = rf"^(\s*- {re.escape(def_name(name))} \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))"
    text, count = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + round(sites * 0.48 * dbu)}"
                          f"{match.group(3)}", text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"{name} not placed in the DEF")
    return text


def damage_kind(files):
    _, kind, name, *_ = spare_rows(files["manifest"])[1]
    print(f"damage: take {name} out of the DEF, the netlist and the manifest")
    text = re.sub(rf"^\s*- {re.escape(name)} [^;]*;\n", "", files["def"], count=1, flags=re.M)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text, flags=re.M)
    head, nets, tail = split_nets(text)
    match = instance(files["netlist"], name)
    return {"def": head + re.sub(rf"\( {re.escape(name)} \S+ \) ?", "", nets) + tail,
            "netlist": files["netlist"][:match.start()] + files["netlist"][match.end():].lstrip("\n"),
            "manifest": re.sub(rf"^[^\n]*\t{re.escape(name)}\t[^\n]*\n", "", files["manifest"], flags=re.M)}, \
        f"lacks {kind} (spare_g"


def damage_floating(files):
    name = spare_rows(files["manifest"])[2][2]
    pins = pins_of(instance(files["netlist"], name))
    pin = next(pin for pin, net in pins if net.startswith("spare_g"))
    print(f"damage: leave input {pin} of {name} on no net")
    return {"def": drop_connection(files["def"], name, pin),
            "netlist": set_pins(files["netlist"], name, [entry for entry in pins if entry[0] != pin]),
            "manifest": files["manifest"]}, f"{name} input {pin} is on no net"


def damage_clock(files):
    name = spare_rows(files["manifest"])[3][2]
    pins = pins_of(instance(files["netlist"], name))
    pin = next(pin for pin, net in pins if net.startswith("spare_g"))
    _, nets, _ = split_nets(files["def"])
    clock = next(match.group(1) for match in re.finditer(r"^\s*- (\S+) ([^;+]*)\+ USE CLOCK", nets, re.M)
                 if re.search(r"\( (?!spare_)\S+ CLK \)", match.group(2)))
    print(f"damage: move input {pin} of {name} onto the clock net {clock}")
    moved = [(entry, escaped(clock.replace("\\", "")) if entry == pin else net) for entry, net in pins]
    return {"def": add_connection(drop_connection(files["def"], name, pin), clock, name, pin),
            "netlist": set_pins(files["netlist"], name, moved), "manifest": files["manifest"]}, \
        f"{name} pin {pin} is on clock net"


def damage_resized(files):
    _, _, name, master, *_ = next(row for row in spare_rows(files["manifest"]) if row[3].endswith("_1"))
    larger = master[:-2] + "_2"
    print(f"damage: resize {name} from {master} to {larger} in the DEF and the netlist")
    text = re.sub(rf"^(\s*- {re.escape(name)} ){re.escape(master)} ", rf"\g<1>{larger} ", files["def"], flags=re.M)
    match = instance(files["netlist"], name)
    netlist = files["netlist"][:match.start(1)] + larger + files["netlist"][match.end(1):]
    return {"def": text, "netlist": netlist, "manifest": files["manifest"]}, f"resized: {name} is {larger} in the DEF"


def damage_moved(files):
    name = spare_rows(files["manifest"])[4][2]
    print(f"damage: move {name} ten sites to the right in the DEF")
    return {**files, "def": move_component(files["def"], name, 10)}, f"moved: {name} is at"


def damage_apart(files):
    name = "regs.revision.g_bit[3].tie_low"
    print(f"damage: pull {name} twenty sites away from its tie_high")
    return {**files, "def": move_component(files["def"], name, 20)}, "bit 3: pair not side by side"


def damage_both(files):
    sides = {side: instance(files["netlist"], f"regs.revision.g_bit[0].tie_{side}") for side in ("high", "low")}
    used = next(side for side in sides if pins_of(sides[side]))
    unused = "low" if used == "high" else "high"
    pin, net = pins_of(sides[used])[0]
    other_pin = {"high": "L_HI", "low": "L_LO"}[unused]
    unused_name = f"regs.revision.g_bit[0].tie_{unused}"
    print(f"damage: connect {unused_name} to the net of its tie_{used} too")
    _, nets, _ = split_nets(files["def"])
    def_net = re.search(rf"^\s*- (\S+) [^;]*\( {re.escape(def_name(f'regs.revision.g_bit[0].tie_{used}'))} {pin} \)",
                        nets, re.M).group(1)
    return {"def": add_connection(files["def"], def_net, unused_name, other_pin),
            "netlist": set_pins(files["netlist"], unused_name, [(other_pin, net)]),
            "manifest": files["manifest"]}, "bit 0: both of the pair's outputs used"


def net_holding(text, name, pin):
    """DEF name and statement of the net holding a pin"""
    _, nets, _ = split_nets(text)
    at = nets.find(f"( {def_name(name)} {pin} )")
    if at < 0:
        return None, ""
    statement = nets[nets.rfind(";", 0, at) + 1:nets.find(";", at)]
    return statement.split()[1], statement


def use_spare(files):
    """Rewire the first spare NAND ahead of a logic NAND's A input"""
    _, _, spare, master, *_ = next(row for row in spare_rows(files["manifest"]) if row[3] == "sg13g2_nand2_1")
    output = CELLS[master][1]
    netlist, text = files["netlist"], files["def"]

    # Find a logic NAND
    for match in re.finditer(r"^ *sg13g2_nand2_1 +(?!\\?spare_)(\\\S+ |\S+) *\(", netlist, re.M):
        load = match.group(1).lstrip("\\").rstrip()
        net, statement = net_holding(text, load, "A")
        if net and "USE CLOCK" not in statement and not re.search(r" L_(LO|HI) \)", statement):
            break
    else:
        raise ValueError("no logic NAND with its A input on a logic net")
    logic = dict(pins_of(instance(netlist, load)))["A"]
    print(f"use: {spare} A from its tie net to {net}, its {output} to A of {load} on eco_spare_output")

    # Rewire the netlist
    pins = [(pin, logic if pin == "A" else value) for pin, value in pins_of(instance(netlist, spare))]
    netlist = set_pins(netlist, spare, pins + [(output, "eco_spare_output")])
    netlist = set_pins(netlist, load, [(pin, "eco_spare_output" if pin == "A" else value)
                                       for pin, value in pins_of(instance(netlist, load))])

    # Rewire the DEF
    text = add_connection(drop_connection(text, spare, "A"), net, spare, "A")
    head, nets, tail = split_nets(drop_connection(text, load, "A"))
    head = re.sub(r"^NETS (\d+) ;", lambda count: f"NETS {int(count.group(1)) + 1} ;", head, flags=re.M)
    nets += f"    - eco_spare_output ( {def_name(spare)} {output} ) ( {def_name(load)} A ) + USE SIGNAL ;\n"
    return {**files, "def": head + nets + tail, "netlist": netlist}, spare, master, load


def swap_pair(files, bit):
    """Move a revision bit's read net to the other cell of its pair"""
    outputs = {"high": "L_HI", "low": "L_LO"}
    names = {side: f"regs.revision.g_bit[{bit}].tie_{side}" for side in outputs}
    other = {"high": "low", "low": "high"}
    print(f"use: move the read net of revision bit {bit} to the other cell of its pair")
    text = files["def"]
    nets = {side: net_holding(text, names[side], outputs[side])[0] for side in outputs}
    for side in outputs:
        if nets[side]:
            text = drop_connection(text, names[side], outputs[side])
    for side in outputs:
        if nets[other[side]]:
            text = add_connection(text, nets[other[side]], names[side], outputs[side])
    held = {side: pins_of(instance(files["netlist"], names[side])) for side in outputs}
    netlist = files["netlist"]
    for side in outputs:
        netlist = set_pins(netlist, names[side], [(outputs[side], net) for _, net in held[other[side]]])
    return {**files, "def": text, "netlist": netlist}


def caught(run, expected):
    return run.returncode != 0 and expected in run.stdout and "Traceback" not in run.stderr \
        and re.search(r"spare cells: FAIL \(\d+ problems\)$", run.stdout.strip())


def run_check(paths, options, report):
    command = [sys.executable, "scripts/spare_cells.py", "--def", str(paths["def"]), "--netlist",
               str(paths["netlist"]), "--manifest", str(paths["manifest"]), "--report", str(report), *options]
    run = subprocess.run(command, capture_output=True, text=True)
    last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "(no output)"
    print(f"  exit {run.returncode}: {last}")
    if "Traceback" in run.stderr:
        print(run.stderr[-1500:])
    return run


def write(work, stem, files):
    paths = {"def": work / f"{stem}.def", "netlist": work / f"{stem}.v", "manifest": work / f"{stem}.tsv"}
    for key, path in paths.items():
        path.write_text(files[key])
    return paths


def run_cases(work, stem, files, options, name):
    passed = failed = 0

    # The good inputs must pass
    print(f"test: {name}, as built")
    run = run_check(write(work, stem, files), options, work / f"{stem}.rpt")
    if run.returncode == 0 and run.stdout.strip().endswith("spare cells: PASS"):
        passed += 1
    else:
        print(run.stdout[-2000:])
        print(f"test: {name} did not pass as built")
        failed += 1

    # Each damaged copy must fail, for the damage made
    for damage in (damage_kind, damage_floating, damage_clock, damage_resized, damage_moved, damage_apart,
                   damage_both):
        try:
            damaged, expected = damage(files)
        except (ValueError, StopIteration, AttributeError, IndexError) as error:
            print(f"test: {damage.__name__} could not be made on {name}: {error}")
            failed += 1
            continue
        stem_damaged = f"{stem}_{damage.__name__}"
        run = run_check(write(work, stem_damaged, damaged), options, work / f"{stem_damaged}.rpt")
        if caught(run, expected):
            passed += 1
        else:
            print(run.stdout[-2000:])
            print(f"test: {damage.__name__} was not caught ('{expected}' expected)")
            failed += 1
    return passed, failed


def run_used_cases(work, stem, files, options, revision, name):
    passed = failed = 0

    # Make the release 1.3 sample
    print(f"test: {name} with a spare in use")
    try:
        changed, spare, master, load = use_spare(files)
        for bit in (0, 1):
            changed = swap_pair(changed, bit)
    except (ValueError, StopIteration, AttributeError, IndexError) as error:
        print(f"test: no spare could be used on {name}: {error}")
        return 0, 1
    paths = write(work, f"{stem}_used", changed)
    value = revision ^ 0b11
    group = re.match(r"spare_g(\d+)_", spare).group(1)
    manifest_rows = spare_rows(files["manifest"])
    _, _, unused, unused_master, *_ = next(row for row in manifest_rows if row[0] != manifest_rows[0][0])
    listed = f"{spare}\t{master}\tsecond term ahead of {load}"

    # Judge each table of used spares
    for case, rows, expected_revision, expected in (
            ("listed", [listed], value, None),
            ("unlisted", [], value, f"open outputs: {spare} output"),
            ("unused", [listed, f"{unused}\t{unused_master}\tkept for later"], value,
             f"used: {unused} is listed as used, but its output drives no load and no input is on a logic net"),
            ("logic", [listed, f"{load}\tsg13g2_nand2_1\tnot a spare"], value,
             f"used: {load} is listed as used but is not a spare cell of the manifest"),
            ("master", [f"{spare}\t{master[:-2]}_2\tsecond term ahead of {load}"], value,
             f"used: {spare} is listed as used with {master[:-2]}_2, the manifest gives {master}"),
            ("revision", [listed], revision, f"revision 0x{value:02x} read, 0x{revision:02x} expected")):
        print(f"test: {name} with {spare} in use, table '{case}', revision 0x{expected_revision:02x}")
        used = work / f"{stem}_used_{case}.tsv"
        used.write_text("name\tmaster\treason\n" + "".join(row + "\n" for row in rows))
        run = run_check(paths, options + ["--used", str(used), "--revision", f"0x{expected_revision:02x}"],
                        work / f"{stem}_used_{case}.rpt")
        if expected is None:
            good = run.returncode == 0 and run.stdout.strip().endswith("spare cells: PASS") \
                and f"  {spare} {master}, group g{group} at" in run.stdout \
                and f"groups no longer complete: g{group}" in run.stdout and "um, since spares are in use" in run.stdout
        else:
            good = caught(run, expected)
        if good:
            passed += 1
        else:
            print(run.stdout[-2000:])
            print(f"test: table '{case}' gave the wrong verdict" + (f" ('{expected}' expected)" if expected else ""))
            failed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/test_own_checks/spare_cells")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--netlist", default="build/pnr/final.v")
    parser.add_argument("--manifest", default="build/pnr/spare_cells.tsv")
    parser.add_argument("--kinds", default="flow/spare_kinds.tsv")
    parser.add_argument("--lef", action="append",
                        help="cell and SRAM LEF files (default: the kit's cell LEF and all its SRAM LEFs)")
    parser.add_argument("--liberty", default=str(KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--revision", default="0x01")
    parser.add_argument("--max-distance", default="200")
    args = parser.parse_args()
    lefs = args.lef or [str(KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef")] + \
        sorted(str(path) for path in (KIT / "sg13g2_sram/lef").glob("RM_IHPSG13_*.lef"))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    common = [option for lef in lefs for option in ("--lef", lef)] + \
        ["--liberty", args.liberty, "--max-distance", args.max_distance]

    # Check the sample: four groups and eight pairs that read 0x01
    kinds = work / "sample_kinds.tsv"
    kinds.write_text("kind\tmaster\n" + "".join(f"{kind}\t{master}\n" for kind, master in KINDS))
    sample = build_sample(0x01)
    passed, failed = run_cases(work, "sample", sample,
                               common + ["--kinds", str(kinds), "--revision", "0x01", "--top", "sample"], "the sample")
    more = run_used_cases(work, "sample", sample, common + ["--kinds", str(kinds), "--top", "sample"], 0x01,
                          "the sample")
    passed, failed = passed + more[0], failed + more[1]

    # Check the routed inputs too
    # A layout without spares must fail cleanly, and missing inputs fail the test.
    if not (Path(args.def_file).is_file() and Path(args.netlist).is_file()):
        print(f"test: {args.def_file} or {args.netlist} does not exist")
        failed += 1
    elif not re.search(r"^\s*- spare_g\d+_", Path(args.def_file).read_text(), re.M):
        print(f"test: {args.def_file} holds no spare cell yet; it must fail cleanly")
        kinds_file = args.kinds if Path(args.kinds).is_file() else str(kinds)
        run = run_check({"def": args.def_file, "netlist": args.netlist, "manifest": args.manifest},
                        common + ["--kinds", kinds_file, "--revision", args.revision], work / "routed.rpt")
        if run.returncode == 1 and f"no spare cell in {args.def_file}" in run.stdout \
                and "regs.revision.g_bit[0].tie_high missing" in run.stdout and "Traceback" not in run.stderr \
                and re.search(r"spare cells: FAIL \(\d+ problems\)$", run.stdout.strip()):
            passed += 1
        else:
            print(run.stdout[-2000:] + run.stderr[-2000:])
            print(f"test: {args.def_file} without spares did not fail cleanly")
            failed += 1
    else:
        files = {"def": Path(args.def_file).read_text(), "netlist": Path(args.netlist).read_text(),
                 "manifest": Path(args.manifest).read_text() if Path(args.manifest).is_file() else ""}
        if not files["manifest"] or not Path(args.kinds).is_file():
            print(f"test: {args.def_file} holds spare cells but {args.manifest} or {args.kinds} is missing")
            failed += 1
        else:
            more = run_cases(work, "routed", files, common + ["--kinds", args.kinds, "--revision", args.revision],
                             f"the routed {args.def_file}")
            passed, failed = passed + more[0], failed + more[1]
            more = run_used_cases(work, "routed", files, common + ["--kinds", args.kinds], int(args.revision, 0),
                                  f"the routed {args.def_file}")
            passed, failed = passed + more[0], failed + more[1]

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
