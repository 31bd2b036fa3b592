#!/usr/bin/env python3
# Revision stub moved onto Metal3

import argparse
import csv
import sys
from pathlib import Path

from eco_splice import VIA1, SpliceError, element_points, join_net, net_parts, read_sections, split_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF after the ECO")
    parser.add_argument("--revision-moves", required=True)
    parser.add_argument("--net", help="revision net to damage, by default that of the highest moved bit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the ECO's design and pick the net
    head, body, foot = read_sections(args.def_path)
    nets, order = split_nets(body)
    with open(args.revision_moves) as handle:
        moved = [row["net"] for row in csv.DictReader(handle, delimiter="\t")]
    if not moved:
        raise SpliceError(f"{args.revision_moves} lists no moved bit")
    net = args.net or moved[-1]
    if net not in moved or net not in nets:
        raise SpliceError(f"{net} is not a moved revision net of {args.def_path}")

    # Find the stub's piece that ends on the new pin's Via1, which the splice writes last
    net_head, elements, tail = net_parts(nets[net])
    vias = [element_points(element)[1][0] for element in elements
            if element_points(element)[0] == "Metal1" and element_points(element)[2]
            and VIA1.match(element_points(element)[2])]
    if not vias:
        raise SpliceError(f"{net} has no Via1")
    pieces = [index for index, element in enumerate(elements)
              if element_points(element)[0] == "Metal2" and not element_points(element)[2]
              and "RECT" not in element and vias[-1] in element_points(element)[1]]
    if not pieces:
        raise SpliceError(f"{net} has no Metal2 piece on its Via1 at {vias[-1]}")

    # Draw that piece on Metal3 instead
    index = pieces[-1]
    piece = elements[index]
    elements[index] = "Metal3" + piece[len("Metal2"):]
    nets[net] = [join_net(net_head, elements, tail)]
    Path(args.out).write_text(head + "".join("".join(nets[name]) for name in order) + foot)
    print(f"eco_damage_stub: net {net}")
    print(f"eco_damage_stub: {piece} drawn on Metal3, wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SpliceError, OSError, KeyError, ValueError) as error:
        print(f"eco_damage_stub: FAIL: {error}")
        sys.exit(1)
