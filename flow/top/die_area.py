#!/usr/bin/env python3
# ============================================================================
# die_area.py : top die and core boxes from the tile outline
# ============================================================================

import argparse
import math
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CHANNEL = 6.0
SPINE = 55.0
CORE_MARGIN = 1.08


def tile_size(lef_path):
    with open(lef_path) as lef:
        text = lef.read()
    macro = re.search(r"MACRO\s+msched_tile\b(.*?)END\s+msched_tile", text, re.S)
    if not macro:
        raise SystemExit(f"{lef_path}: no MACRO msched_tile")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    return float(size.group(1)), float(size.group(2))


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("box", choices=["die", "core", "summary"])
    args = parser.parse_args()

    width, height = tile_size(args.lef)

    # Four columns of tile plus channel, with half a channel at each edge
    die_width = snap_up(4 * width + 4 * CHANNEL, SITE_WIDTH)

    # Tile rows sit on the core's north and south edges, and the spine takes
    # the height between them. The top's logic needs a spine of about 55 um
    # for its horizontal wiring (a 50 um spine routed globally only after 21
    # overflow iterations), so the channels are narrower than the 10 um
    # allowed and the die stays near-square within the frozen area.
    die_height = snap_up(2 * height + 2 * CORE_MARGIN + SPINE, ROW_HEIGHT)
    spine = die_height - 2 * height - 2 * CORE_MARGIN

    if args.box == "die":
        print(f"0 0 {die_width:.3f} {die_height:.3f}")
    elif args.box == "core":
        print(f"{CORE_MARGIN:.3f} {CORE_MARGIN:.3f} "
              f"{die_width - CORE_MARGIN:.3f} {die_height - CORE_MARGIN:.3f}")
    else:
        print(f"tile {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
              f"channel {CHANNEL} um, spine {spine:.3f} um")


if __name__ == "__main__":
    main()
