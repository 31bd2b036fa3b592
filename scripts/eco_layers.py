#!/usr/bin/env python3
# Layers changed by a metal-only ECO

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from eco_splice import element_points, net_parts, split_nets

STUB_LAYERS = {"Metal1", "Via1", "Metal2"}
LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


class Unreadable(Exception):
    pass


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        raise Unreadable(f"{path}: no {name} section")
    return text[start.end():end.start()]


def read_nets(path):
    text = Path(path).read_text()
    nets, _ = split_nets(section(text, "NETS", path))
    return nets, section(text, "SPECIALNETS", path), section(text, "COMPONENTS", path)


def via_layers(via):
    # Take the cut and the two metals of a via from its name, such as Via2_YX or TopVia1
    match = re.match(r"(Top)?Via(\d)", via)
    if not match:
        raise Unreadable(f"via {via} of unknown layers")
    level = int(match.group(2))
    if match.group(1):
        below = "Metal5" if level == 1 else "TopMetal1"
        above = "TopMetal1" if level == 1 else "TopMetal2"
        return f"TopVia{level}", below, above
    above = f"Metal{level + 1}"
    return f"Via{level}", f"Metal{level}", above


def net_shapes(lines):
    # Split a net into its pins and its shapes, each shape keyed by layer with absolute points
    head, elements, _ = net_parts(lines)
    pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", " ".join(head.split()))))
    shapes = defaultdict(set)
    for element in elements:
        layer, points, via = element_points(element)
        if not points:
            raise Unreadable(f"unread routing piece: {element}")
        rect = element.partition("RECT")[2]
        if rect:
            shapes[layer].add(("rect", points[0], rect.strip()))
        elif via:
            cut, below, above = via_layers(via)
            for name in (cut, below, above):
                shapes[name].add(("via", points[0], via))
        else:
            shapes[layer].add(("wire", tuple(sorted(points))))
    return pins, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF of the release")
    parser.add_argument("--eco", required=True, help="routed DEF after the ECO")
    parser.add_argument("--revision-moves", required=True, help="revision bits that the ECO moved")
    parser.add_argument("--report")
    args = parser.parse_args()
    lines = []
    problems = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        base_nets, base_special, base_components = read_nets(args.base)
        eco_nets, eco_special, eco_components = read_nets(args.eco)
        with open(args.revision_moves) as handle:
            revision_nets = [row["net"] for row in csv.DictReader(handle, delimiter="\t")]
    except (OSError, KeyError, Unreadable) as error:
        print(f"eco layers: FAIL (unreadable input: {error})")
        return 1
    say(f"ECO layers: {args.eco} against {args.base}")

    # Compare the supply wiring and the cells
    if base_special != eco_special:
        problems.append("the supply wiring (SPECIALNETS) changed")
    if base_components != eco_components:
        problems.append("the cells (COMPONENTS) changed")

    # Compare every net, layer by layer
    by_layer = Counter()
    added = Counter()
    removed = Counter()
    changed = {}
    for name in sorted(set(base_nets) | set(eco_nets)):
        try:
            base_pins, base_shapes = net_shapes(base_nets.get(name, []))
            eco_pins, eco_shapes = net_shapes(eco_nets.get(name, []))
        except Unreadable as error:
            print(f"eco layers: FAIL (unreadable net {name}: {error})")
            return 1
        layers = sorted({layer for layer in set(base_shapes) | set(eco_shapes)
                         if base_shapes.get(layer, set()) != eco_shapes.get(layer, set())},
                        key=lambda layer: LAYER_ORDER.index(layer) if layer in LAYER_ORDER else 99)
        if not layers and base_pins == eco_pins:
            continue
        changed[name] = (layers, base_pins != eco_pins, name not in base_nets, name not in eco_nets)
        for layer in layers:
            by_layer[layer] += 1
            added[layer] += len(eco_shapes.get(layer, set()) - base_shapes.get(layer, set()))
            removed[layer] += len(base_shapes.get(layer, set()) - eco_shapes.get(layer, set()))

    # List the changed nets
    say("")
    say("Changed nets")
    for name, (layers, pins, new, gone) in changed.items():
        how = "new net" if new else "net removed" if gone else "pins changed" if pins else "wires only"
        say(f"  {name:28s} {how:13s} {' '.join(layers) or '-'}")
        if not pins and name not in revision_nets:
            problems.append(f"net {name} changed its wires but not its pins, so the ECO moved a held net")

    # Hold the revision bits to Metal1, Via1 and Metal2
    say("")
    say("Revision bits")
    for name in revision_nets:
        layers = changed.get(name, ([], False, False, False))[0]
        say(f"  {name:28s} {' '.join(layers) or 'unchanged'}")
        if not layers:
            problems.append(f"revision net {name} did not change")
        elif not set(layers) <= STUB_LAYERS:
            problems.append(f"revision net {name} changed on {', '.join(sorted(set(layers) - STUB_LAYERS))}")

    # Sum up by layer
    say("")
    say("By layer: nets changed, shapes added, shapes removed")
    for layer in LAYER_ORDER:
        say(f"  {layer:10s} {by_layer[layer]:4d} {added[layer]:6d} {removed[layer]:6d}"
            + ("" if by_layer[layer] else "  unchanged"))
    say(f"layers unchanged: {' '.join(layer for layer in LAYER_ORDER if not by_layer[layer])}")

    for problem in problems:
        say(f"FAIL: {problem}")
    verdict = f"eco layers: FAIL ({len(problems)} problems)" if problems else "eco layers: PASS"
    say(verdict)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
