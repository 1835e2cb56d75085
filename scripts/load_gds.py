#!/usr/bin/env python3
# ============================================================================
# load_gds.py : hand-off GDS read in KLayout, top cell found
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def lef_size(path, design):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\b(.*?)^END {re.escape(design)}\b", text, re.S | re.M)
    if not macro:
        return None
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    return (float(size.group(1)), float(size.group(2))) if size else None


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS and find its top cell.")
    parser.add_argument("gds")
    parser.add_argument("design", help="expected top cell")
    parser.add_argument("--lef", help="abstract whose SIZE the bounding box must match")
    parser.add_argument("--macro", action="append", default=[], help="cell that must be placed and drawn")
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        print(f"GDS FAIL missing view {args.gds}")
        return 1
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"GDS FAIL {args.gds}: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    cell = layout.cell(args.design) if layout.has_cell(args.design) else None
    if cell is None or args.design not in tops:
        print(f"GDS FAIL {args.gds}: no top cell {args.design} (top cells {tops[:5]})")
        return 1

    box = cell.dbbox()
    print(f"GDS     {args.design:12s} found as a top cell ({len(tops)} top cells, {layout.cells()} cells, "
          f"{len(list(layout.layer_indexes()))} layers, dbu {layout.dbu} um)")

    # A macro placed in the top must be merged, not left as an empty cell
    for name in args.macro:
        placed = sum(1 for inst in cell.each_inst() if inst.cell.name == name)
        if not layout.has_cell(name) or placed == 0 or layout.cell(name).bbox().empty():
            print(f"GDS FAIL {args.gds}: macro {name} not placed in {args.design} or has no shapes")
            return 1
        print(f"GDS     {args.design:12s} {placed} placements of {name}, "
              f"{layout.cell(name).dbbox().width():.3f} x {layout.cell(name).dbbox().height():.3f} um")
    print(f"GDS     {args.design:12s} bounding box ({box.left:.3f}, {box.bottom:.3f}) to "
          f"({box.right:.3f}, {box.top:.3f}) um, {box.width():.3f} x {box.height():.3f} um")

    # The abstract's SIZE against the drawn extent
    if args.lef:
        size = lef_size(args.lef, args.design)
        if size is None:
            print(f"GDS FAIL {args.lef}: no SIZE for {args.design}")
            return 1
        print(f"GDS     {args.design:12s} LEF SIZE {size[0]:.3f} x {size[1]:.3f} um")
        if abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
            print(f"GDS FAIL {args.design}: bounding box {box.width():.3f} x {box.height():.3f} um, "
                  f"LEF SIZE {size[0]:.3f} x {size[1]:.3f} um")
            return 1
    print(f"GDS PASS {args.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
