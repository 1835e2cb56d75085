#!/usr/bin/env python3
# ============================================================================
# tile_route_view.py : tile abstract with its M6 obstruction as a blockage
# ============================================================================

import argparse
import re
import sys

LAYER = "M6"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="tile abstract written by the tile flow")
    parser.add_argument("out_lef", help="abstract for the top flow")
    parser.add_argument("out_blockage", help="blockage box in tile coordinates")
    args = parser.parse_args()

    with open(args.lef) as lef:
        text = lef.read()

    obs = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not obs:
        sys.exit(f"{args.lef}: no OBS section")

    # Exactly one rectangle on the layer, the tile's whole routing area
    pattern = re.compile(rf"    LAYER {LAYER} ;\n     RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n")
    found = pattern.findall(obs.group(1) + "\n")
    if len(found) != 1:
        sys.exit(f"{args.lef}: {len(found)} {LAYER} obstruction rectangles, expected 1")
    box = [float(value) for value in found[0]]

    # The global router takes a macro's topmost obstruction layer as also
    # blocking about half of the layer above it, M7 here, which carries the
    # stream wires across the tiles. A blockage of the block blocks only its
    # own layer, so the M6 rectangle moves out of the abstract and into the
    # top's database (pre_route.tcl).
    start, end = obs.span(1)
    section = pattern.sub("", obs.group(1) + "\n", count=1).rstrip("\n")
    with open(args.out_lef, "w") as out:
        out.write(text[:start] + section + text[end:])
    with open(args.out_blockage, "w") as out:
        out.write(f"{LAYER} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n")


if __name__ == "__main__":
    main()
