#!/usr/bin/env python3
# Nets through the SRAM channels and corners

import argparse
import re
import sys
from pathlib import Path

SRAM_PREFIX = "RM_IHPSG13_"
TRUNK_RULE = "clock_trunk"
FLIPS = ("N", "S", "FN", "FS")
ROTATIONS = ("W", "E", "FW", "FE")
ORIENTS = FLIPS + ROTATIONS
CORNERS = (("south-west", 0, 0), ("south-east", 1, 0), ("north-west", 0, 1), ("north-east", 1, 1))
BUCKET_UM = 50.0


class Failure(Exception):
    pass


def say(message):
    print(f"crossing_counts: {message}", flush=True)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {what} {path}: {error}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def block_end(tokens, start, name, path):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise Failure(f"{path}: no END {name}")


def read_lefs(paths):
    """Macro sizes, and the two metals of each via and the type of each layer where a technology LEF is given"""
    sizes = {}
    via_layers = {}
    layer_types = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", read_text(path, "LEF"))
        tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        index = 0
        while index < len(tokens):
            word = tokens[index].upper()
            if word in ("MACRO", "VIA", "LAYER", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY") \
                    and index + 1 < len(tokens):
                name = tokens[index + 1]

                # End a via at its first END, since some kits close a via under another name
                if word == "VIA":
                    end = tokens.index("END", index + 2) if "END" in tokens[index + 2:] else len(tokens)
                    if end == len(tokens):
                        raise Failure(f"{path}: VIA {name} has no END")
                else:
                    end = block_end(tokens, index + 2, name, path)
                body = tokens[index + 2:end]
                upper = [token.upper() for token in body]
                if word == "MACRO":
                    if "SIZE" not in upper:
                        raise Failure(f"{path}: MACRO {name} has no SIZE")
                    at = upper.index("SIZE")
                    try:
                        if upper[at + 2] != "BY":
                            raise ValueError
                        sizes[name] = (float(body[at + 1]), float(body[at + 3]))
                    except (IndexError, ValueError):
                        raise Failure(f"{path}: cannot read the SIZE of MACRO {name}")
                elif word == "VIA":
                    if "LAYERS" in upper:
                        at = upper.index("LAYERS")
                        via_layers[name] = [body[at + 1], body[at + 3]]
                    else:
                        via_layers[name] = [body[at + 1] for at, token in enumerate(upper[:-1]) if token == "LAYER"]
                elif word == "LAYER" and "TYPE" in upper:
                    layer_types[name] = body[upper.index("TYPE") + 1].upper()
                index = end + 2
            elif word in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT"):
                index = block_end(tokens, index + 1, tokens[index], path) + 2
            else:
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
                index += 1
    routing = {layer for layer, kind in layer_types.items() if kind == "ROUTING"}
    metals = {}
    for name, layers in via_layers.items():
        routed = [layer for layer in layers if layer in routing]
        metals[name] = tuple(layers) if len(layers) == 2 else tuple(routed) if len(routed) == 2 else None
    return sizes, metals, routing


def section(text, name, path, required=True):
    start = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.M)
    if not start:
        if required:
            raise Failure(f"{path}: no {name} section")
        return None, 0
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, start.end())
    if not end:
        raise Failure(f"{path}: {name} section has no END {name}")
    return text[start.end():end.start()], int(start.group(1))


class Wiring:
    """Wire segments, patches and vias of one net, in DBU"""

    def __init__(self, vias, strict):
        self.vias = vias
        self.strict = strict
        self.objects = []

    def number(self, token, previous, where):
        if token == "*" and previous is not None:
            return previous
        try:
            return int(token)
        except ValueError:
            raise Failure(f"{where}: '{token}' is not a coordinate")

    def read(self, tokens, start, stop, where):
        layer = None
        unknown_via = None
        point = None
        virtual = False
        index = start
        while index < stop:
            token = tokens[index]
            if token == "NEW" or index == start:
                index += token == "NEW"
                if index >= stop or tokens[index] in ("(", "*", "RECT", "VIRTUAL", "NEW"):
                    raise Failure(f"{where}: routing statement has no layer")
                layer = tokens[index]
                unknown_via = None
                point = None
                index += 1
            elif token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                close = index + 3 if tokens[index + 3:index + 4] == [")"] else index + 4
                if close >= stop or tokens[close] != ")":
                    raise Failure(f"{where}: cannot parse point {' '.join(tokens[index:index + 5])}")
                x = self.number(tokens[index + 1], point and point[0], where)
                y = self.number(tokens[index + 2], point and point[1], where)
                if close == index + 4:
                    self.number(tokens[index + 3], None, where)
                if point is not None and not virtual:
                    if unknown_via:
                        raise Failure(f"{where}: a wire follows via {unknown_via}, whose layers are not known "
                                      f"(give the technology LEF)")
                    if x != point[0] and y != point[1]:
                        raise Failure(f"{where}: diagonal wire ({point[0]} {point[1]}) ({x} {y}) is not handled")
                    self.objects.append((layer, min(x, point[0]), min(y, point[1]), max(x, point[0]),
                                         max(y, point[1]), False))
                point = (x, y)
                virtual = False
                index = close + 1
            elif token == "RECT":
                if point is None or unknown_via or index + 6 >= stop or tokens[index + 1] != "(" \
                        or tokens[index + 6] != ")":
                    raise Failure(f"{where}: cannot parse {' '.join(tokens[index:index + 7])}")
                dx0, dy0, dx1, dy1 = (self.number(value, None, where) for value in tokens[index + 2:index + 6])
                self.objects.append((layer, point[0] + min(dx0, dx1), point[1] + min(dy0, dy1),
                                     point[0] + max(dx0, dx1), point[1] + max(dy0, dy1), True))
                index += 7
            elif token == "VIRTUAL":
                if index + 4 >= stop or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise Failure(f"{where}: cannot parse VIRTUAL point")
                point = (self.number(tokens[index + 2], point and point[0], where),
                         self.number(tokens[index + 3], point and point[1], where))
                virtual = True
                index += 5
            else:
                # Take any other word for a via at the last point, and go on on its other metal
                known = token in self.vias
                if point is None or (self.strict and not known) or not re.match(r"^[A-Za-z_]", token):
                    raise Failure(f"{where}: cannot parse '{token}' in a routing statement")
                metals = self.vias.get(token)
                if metals and layer in metals and not unknown_via:
                    for metal in metals:
                        self.objects.append((metal, point[0], point[1], point[0], point[1], False))
                    layer = metals[1] if layer == metals[0] else metals[0]
                else:
                    self.objects.append((layer, point[0], point[1], point[0], point[1], False))
                    unknown_via = unknown_via or token
                index += 1
                if index < stop and tokens[index] in ORIENTS:
                    index += 1
        return self.objects


def read_def(path, vias, routing):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1)) if die else []
    if len(corners) < 2:
        raise Failure(f"{path}: no DIEAREA")
    xs = [int(x) for x, _ in corners]
    ys = [int(y) for _, y in corners]
    design = {"path": path, "dbu": int(units.group(1)), "die": (min(xs), min(ys), max(xs), max(ys)),
              "srams": [], "nets": set(), "trunks": set(), "vias": dict(vias), "strict": bool(vias)}

    # Add the vias of the DEF's own
    body, _ = section(text, "VIAS", path, required=False)
    for statement in (body or "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if "LAYERS" in words:
            at = words.index("LAYERS")
            design["vias"][words[1]] = (words[at + 1], words[at + 3])
        else:
            layers = {words[at + 1] for at, word in enumerate(words[:-1]) if word in ("RECT", "POLYGON")}
            metals = sorted(layers & routing)
            design["vias"][words[1]] = tuple(metals) if len(metals) == 2 else None

    # Find the SRAMs
    body, _ = section(text, "COMPONENTS", path)
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not words[2].startswith(SRAM_PREFIX):
            continue
        placed = [at for at, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not placed or words[placed[0] + 1:placed[0] + 2] != ["("] or words[placed[0] + 4:placed[0] + 5] != [")"] \
                or len(words) < placed[0] + 6:
            raise Failure(f"{path}: SRAM {plain(words[1])} is not placed")
        at = placed[0]
        orient = words[at + 5]
        if orient in ROTATIONS:
            raise Failure(f"{path}: SRAM {plain(words[1])} is rotated ({orient}), which is not handled")
        if orient not in FLIPS:
            raise Failure(f"{path}: SRAM {plain(words[1])} has orientation '{orient}'")
        try:
            x, y = int(words[at + 2]), int(words[at + 3])
        except ValueError:
            raise Failure(f"{path}: cannot read the location of SRAM {plain(words[1])}")
        design["srams"].append({"name": plain(words[1]), "master": words[2], "x": x, "y": y})
    if not design["srams"]:
        raise Failure(f"{path}: no SRAM component (master {SRAM_PREFIX}...)")

    design["nets_body"], design["nets_declared"] = section(text, "NETS", path)
    return design


def read_nets(design, with_wiring):
    """Yield each routed net with its wiring, and note every net's name and rule"""
    path = design["path"]
    routed = 0
    count = 0
    for statement in design.pop("nets_body").split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Failure(f"{path}: cannot parse net statement '{' '.join(tokens[:6])}'")
        name = plain(tokens[1])
        where = f"{path}: net {name}"
        design["nets"].add(name)
        count += 1

        # Skip the connections, whose own options may hold a '+'
        index = 2
        depth = 0
        while index < len(tokens) and (depth or tokens[index] != "+"):
            depth += {"(": 1, ")": -1}.get(tokens[index], 0)
            index += 1

        wiring = Wiring(design["vias"], design["strict"]) if with_wiring else None
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                raise Failure(f"{where}: cannot parse '{' '.join(tokens[index:index + 4])}'")
            keyword = tokens[index + 1]
            stop = index + 2
            while stop < len(tokens) and tokens[stop] != "+":
                stop += 1
            if keyword == "NONDEFAULTRULE" and tokens[index + 2:index + 3] == [TRUNK_RULE]:
                design["trunks"].add(name)
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and wiring is not None:
                wiring.read(tokens, index + 2, stop, where)
            index = stop
        if wiring is not None and wiring.objects:
            routed += 1
            yield name, wiring.objects
    if count != design["nets_declared"]:
        raise Failure(f"{path}: NETS declares {design['nets_declared']} nets, {count} were read")
    design["routed"] = routed


def read_guides(path):
    text = read_text(path, "guide file")
    lines = text.splitlines()
    nets = 0
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        if line in ("(", ")") or len(line.split()) != 1:
            raise Failure(f"{path}:{index}: net name expected, '{line}' found")
        name = plain(line)
        while index < len(lines) and not lines[index].strip():
            index += 1
        if index >= len(lines) or lines[index].strip() != "(":
            raise Failure(f"{path}:{index + 1}: '(' expected after net {name}")
        index += 1
        objects = []
        while True:
            if index >= len(lines):
                raise Failure(f"{path}: guide of net {name} has no closing ')'")
            words = lines[index].split()
            index += 1
            if words == [")"]:
                break
            try:
                if len(words) != 5:
                    raise ValueError
                x0, y0, x1, y1 = (int(value) for value in words[:4])
            except ValueError:
                raise Failure(f"{path}:{index}: cannot parse guide '{' '.join(words)}'")
            if x1 <= x0 or y1 <= y0:
                raise Failure(f"{path}:{index}: guide box '{' '.join(words)}' is empty")
            objects.append((words[4], x0, y0, x1, y1, True))
        nets += 1
        yield name, objects
    if nets == 0:
        raise Failure(f"{path}: no nets in the guide file")


class Sram:
    def __init__(self, record, size):
        self.name = record["name"]
        self.x0, self.y0 = record["x"], record["y"]
        self.x1, self.y1 = self.x0 + size[0], self.y0 + size[1]
        self.kind, self.number, self.label = sram_label(self.name)


def sram_label(name):
    lane = re.match(r"^g_lane\[(\d+)\]\..*u_history\b", name)
    bank = re.match(r"^detect\.bank\[(\d+)\]\.", name)
    if lane:
        return 0, int(lane.group(1)), f"history lane {lane.group(1)}"
    if bank:
        return 1, int(bank.group(1)), f"bank {bank.group(1)}"
    if name.startswith("plot_out."):
        return 2, 0, "plot FIFO"
    return 3, 0, name


def pair_name(first, second, kind):
    first, second = sorted((first, second), key=lambda sram: (sram.kind, sram.number, sram.name))
    if first.kind == second.kind == 0:
        return f"history {first.number}/{second.number} {kind}"
    if first.kind == second.kind == 1:
        return f"bank {first.number}/{second.number} {kind}"
    return f"{first.label} / {second.label} {kind}"


def overlap(low0, high0, low1, high1):
    return min(high0, high1) - max(low0, low1)


def find_regions(srams, max_gap, corner_half):
    """Name, shape and history flag of each region, where a mouth's shape is (axis, line, low, high) and a corner's
    (corner, square, SRAM box)"""
    regions = []
    for first in srams:
        for second in srams:
            if first is second:
                continue

            # Take a pair once, from the lower or the western SRAM
            # The spans must share more than half of the narrower SRAM.
            shared_x = overlap(first.x0, first.x1, second.x0, second.x1)
            shared_y = overlap(first.y0, first.y1, second.y0, second.y1)
            stacked = shared_x > 0.5 * min(first.x1 - first.x0, second.x1 - second.x0) \
                and 0 < second.y0 - first.y1 < max_gap
            beside = shared_y > 0.5 * min(first.y1 - first.y0, second.y1 - second.y0) \
                and 0 < second.x0 - first.x1 < max_gap
            if stacked:
                box = (max(first.x0, second.x0), first.y1, min(first.x1, second.x1), second.y0)
            elif beside:
                box = (first.x1, max(first.y0, second.y0), second.x0, min(first.y1, second.y1))
            else:
                continue

            # Skip a pair with another SRAM in the channel
            if any(other is not first and other is not second
                   and overlap(other.x0, other.x1, box[0], box[2]) > 0
                   and overlap(other.y0, other.y1, box[1], box[3]) > 0 for other in srams):
                continue
            key = tuple(sorted(((sram.kind, sram.number) for sram in (first, second))))
            if stacked:
                name = pair_name(first, second, "channel")
                regions.append(((key, 0, 0), f"{name}, west mouth", ("x", box[0], box[1], box[3])))
                regions.append(((key, 0, 1), f"{name}, east mouth", ("x", box[2], box[1], box[3])))
            else:
                name = pair_name(first, second, "gap")
                regions.append(((key, 0, 2), f"{name}, south mouth", ("y", box[1], box[0], box[2])))
                regions.append(((key, 0, 3), f"{name}, north mouth", ("y", box[3], box[0], box[2])))

    for sram in srams:
        for order, (corner, east, north) in enumerate(CORNERS):
            x = sram.x1 if east else sram.x0
            y = sram.y1 if north else sram.y0
            square = (x - corner_half, y - corner_half, x + corner_half, y + corner_half)
            key = ((sram.kind, sram.number),)
            regions.append(((key, 1, order), f"{sram.label}, {corner} corner",
                            ("corner", square, (sram.x0, sram.y0, sram.x1, sram.y1))))

    # Put each group's channels ahead of its corners, history first
    regions.sort(key=lambda region: (region[0][0][0][0], region[0][1], region[0][0], region[0][2]))
    return [(name, shape, all(kind == 0 for kind, _ in key[0])) for key, name, shape in regions]


class Counter:
    def __init__(self, regions, dbu):
        self.regions = regions
        self.bucket = int(BUCKET_UM * dbu)
        self.grid = {}
        self.crossing = [dict() for _ in regions]
        self.touching = [dict() for _ in regions]
        for index, (_, shape, _) in enumerate(regions):
            if shape[0] == "x":
                box = (shape[1], shape[2], shape[1], shape[3])
            elif shape[0] == "y":
                box = (shape[2], shape[1], shape[3], shape[1])
            else:
                box = shape[1]
            for column in range(box[0] // self.bucket, box[2] // self.bucket + 1):
                for row in range(box[1] // self.bucket, box[3] // self.bucket + 1):
                    self.grid.setdefault((column, row), []).append(index)

    def add(self, net, objects):
        bucket = self.bucket
        grid = self.grid
        for item in objects:
            layer, x0, y0, x1, y1, is_box = item
            column0, column1 = x0 // bucket, x1 // bucket
            row0, row1 = y0 // bucket, y1 // bucket
            if column0 == column1 and row0 == row1:
                candidates = grid.get((column0, row0))
                if not candidates:
                    continue
            else:
                candidates = set()
                for column in range(column0, column1 + 1):
                    for row in range(row0, row1 + 1):
                        candidates.update(grid.get((column, row), ()))
            for index in candidates:
                self.test(index, net, item)

    def test(self, index, net, item):
        layer, x0, y0, x1, y1, is_box = item
        shape = self.regions[index][1]
        if shape[0] == "corner":
            (qx0, qy0, qx1, qy1), (mx0, my0, mx1, my1) = shape[1], shape[2]
            ix0, iy0, ix1, iy1 = max(x0, qx0), max(y0, qy0), min(x1, qx1), min(y1, qy1)
            if is_box:
                # A box must overlap the square by an area, and reach out of the SRAM
                meets = ix0 < ix1 and iy0 < iy1 and (ix0 < mx0 or ix1 > mx1 or iy0 < my0 or iy1 > my1)
            else:
                # A wire on the SRAM's edge counts, since half of its width lies outside
                meets = ix0 <= ix1 and iy0 <= iy1 and not (mx0 < ix0 and ix1 < mx1 and my0 < iy0 and iy1 < my1)
            if meets:
                self.crossing[index].setdefault(net, set()).add(layer)
            return

        # Put the mouth's line across the first axis
        axis, line, low, high = shape
        if axis == "x":
            across0, across1, along0, along1 = x0, x1, y0, y1
        else:
            across0, across1, along0, along1 = y0, y1, x0, x1
        if not (along0 < high and along1 > low):
            return
        if across0 < line < across1:
            self.crossing[index].setdefault(net, set()).add(layer)
        elif across0 < line == across1:
            self.touching[index].setdefault(net, (set(), set()))[0].add(layer)
        elif across1 > line == across0:
            self.touching[index].setdefault(net, (set(), set()))[1].add(layer)

    def results(self, trunks):
        """Nets, trunks and nets by layer of each region"""
        found = []
        for index in range(len(self.regions)):
            nets = {net: set(layers) for net, layers in self.crossing[index].items()}

            # A wire that stops on the line and one that goes on from it on the far side make a crossing
            for net, (before, after) in self.touching[index].items():
                if before and after:
                    nets.setdefault(net, set()).update(before | after)
            layers = {}
            for net_layers in nets.values():
                for layer in net_layers:
                    layers[layer] = layers.get(layer, 0) + 1
            found.append({"nets": len(nets), "trunks": sum(1 for net in nets if net in trunks), "layers": layers})
        return found


def count_layout(label, def_path, guide_path, lefs, args):
    sizes, vias, routing = lefs
    design = read_def(def_path, vias, routing)
    dbu = design["dbu"]
    say(f"{label}: read {len(design['srams'])} SRAMs from {def_path}, {dbu} DBU per micron")

    srams = []
    die = design["die"]
    for record in design["srams"]:
        if record["master"] not in sizes:
            raise Failure(f"no LEF gives the SRAM master {record['master']} of {record['name']}")
        width, height = sizes[record["master"]]
        sram = Sram(record, (round(width * dbu), round(height * dbu)))
        if sram.x0 < die[0] or sram.y0 < die[1] or sram.x1 > die[2] or sram.y1 > die[3]:
            raise Failure(f"{def_path}: SRAM {sram.name} reaches out of the die")
        srams.append(sram)

    # Fall back on the instance name where two SRAMs would get the same label
    labels = [sram.label for sram in srams]
    for sram in srams:
        if labels.count(sram.label) > 1:
            sram.kind, sram.number, sram.label = 3, 0, sram.name

    regions = find_regions(srams, round(args.max_gap * dbu), round(args.corner_size * dbu))
    channels = sum(1 for _, shape, _ in regions if shape[0] != "corner") // 2
    say(f"{label}: {channels} channels and gaps, {len(srams) * 4} corners")
    counter = Counter(regions, dbu)

    # Count from the DEF's wiring, or from the guides
    counted = set()
    if guide_path is None:
        for name, objects in read_nets(design, True):
            counter.add(name, objects)
            counted.add(name)
        say(f"{label}: read {len(design['nets'])} nets from DEF, {design['routed']} of them routed, "
            f"{len(design['trunks'])} with rule {TRUNK_RULE}")
        if not counted:
            raise Failure(f"{def_path}: no routed wiring in NETS (give the guides of an unrouted layout)")
    else:
        for _ in read_nets(design, False):
            pass
        say(f"{label}: read {len(design['nets'])} nets from DEF, {len(design['trunks'])} with rule {TRUNK_RULE}")
        boxes = 0
        for name, objects in read_guides(guide_path):
            for item in objects:
                if item[3] <= die[0] or item[4] <= die[1] or item[1] >= die[2] or item[2] >= die[3]:
                    raise Failure(f"{guide_path}: a guide box of net {name} lies out of the die of {def_path}")
            counter.add(name, objects)
            counted.add(name)
            boxes += len(objects)
        say(f"{label}: read {len(counted)} nets and {boxes} boxes from guides")
        missing = len(counted - design["nets"])
        if missing == len(counted):
            raise Failure(f"{guide_path}: none of its nets is in {def_path}")
        if missing:
            say(f"{label}: {missing} guide nets are not in the DEF")

    # Trunks counted as zero must come from trunks that were read
    if not design["trunks"]:
        raise Failure(f"{def_path}: no net carries the rule {TRUNK_RULE}, so trunks cannot be counted")
    if not design["trunks"] & counted:
        raise Failure(f"{label}: no net with rule {TRUNK_RULE} has " + ("guides" if guide_path else "wiring"))

    results = counter.results(design["trunks"])
    table = {name: result for (name, _, _), result in zip(regions, results)}
    return table, [name for name, _, history in regions if history or not args.only_history]


def layer_key(layer):
    match = re.match(r"^(\D*?)(\d*)$", layer)
    return (match.group(1), int(match.group(2) or 0)) if match else (layer, 0)


def write_outputs(labels, tables, rows, args):
    header = ["region"] + [f"{label} {column}" for label in labels for column in ("nets", "trunks")]

    def cell(label, row, column):
        result = tables[label].get(row)
        return "-" if result is None else str(result[column])

    body = [[row] + [cell(label, row, column) for label in labels for column in ("nets", "trunks")]
            for row in rows]
    widths = [max(len(line[at]) for line in [header] + body) for at in range(len(header))]
    for line in [header] + body:
        print("  ".join(text.ljust(width) if at == 0 else text.rjust(width)
                        for at, (text, width) in enumerate(zip(line, widths))))

    if args.rst:
        lines = [".. list-table:: Nets through the SRAM channel mouths and round the SRAM corners",
                 "   :header-rows: 1", ""]
        for line in [header] + body:
            lines.append(f"   * - {line[0] if line is not header else 'Region'}")
            lines.extend(f"     - {text}" for text in line[1:])
        Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
        Path(args.rst).write_text("\n".join(lines) + "\n")
        say(f"wrote {args.rst}")

    if args.tsv:
        layers = sorted({layer for table in tables.values() for result in table.values()
                         for layer in result["layers"]}, key=layer_key)
        columns = [(label, column) for label in labels for column in ["nets", "trunks"] + layers]
        lines = ["\t".join(["region"] + [f"{label} {column}" for label, column in columns])]
        for row in rows:
            values = []
            for label, column in columns:
                result = tables[label].get(row)
                if result is None:
                    values.append("")
                elif column in ("nets", "trunks"):
                    values.append(str(result[column]))
                else:
                    values.append(str(result["layers"].get(column, 0)))
            lines.append("\t".join([row] + values))
        Path(args.tsv).parent.mkdir(parents=True, exist_ok=True)
        Path(args.tsv).write_text("\n".join(lines) + "\n")
        say(f"wrote {args.tsv}")


def main():
    parser = argparse.ArgumentParser(description="Count the nets and clock trunks through the mouths of the "
                                     "channels between SRAMs and round the SRAMs' corners.")
    parser.add_argument("--layout", action="append", required=True, metavar="LABEL=DEF[,GUIDES]",
                        help="a layout, counted from the guides when they are given and else from the DEF's wiring")
    parser.add_argument("--lef", action="append", required=True, help="LEF with SRAM masters (and vias)")
    parser.add_argument("--corner-size", type=float, default=14.4, help="half side of a corner box in um")
    parser.add_argument("--max-gap", type=float, default=300.0, help="widest channel between two SRAMs in um")
    parser.add_argument("--only-history", action="store_true", help="rows of the history column only")
    parser.add_argument("--rst", help="write the table as an RST list-table")
    parser.add_argument("--tsv", help="write the table with nets by layer as TSV")
    args = parser.parse_args()

    try:
        layouts = []
        for text in args.layout:
            label, _, paths = text.partition("=")
            files = paths.split(",")
            if not label or not files[0] or len(files) > 2 or (len(files) == 2 and not files[1]):
                raise Failure(f"--layout '{text}' is not LABEL=DEF[,GUIDES]")
            if label in [layout[0] for layout in layouts]:
                raise Failure(f"layout label {label} is given twice")
            layouts.append((label, files[0], files[1] if len(files) == 2 else None))

        lefs = read_lefs(args.lef)
        say(f"read {len(lefs[0])} macros and {len(lefs[1])} vias from {len(args.lef)} LEF files")

        tables = {}
        rows = []
        for label, def_path, guide_path in layouts:
            tables[label], names = count_layout(label, def_path, guide_path, lefs, args)
            rows.extend(name for name in names if name not in rows)
        if not rows:
            raise Failure("no region to report" + (" in the history column" if args.only_history else ""))
        write_outputs([layout[0] for layout in layouts], tables, rows, args)
    except Failure as failure:
        print(f"crossing_counts: FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
