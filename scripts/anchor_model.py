#!/usr/bin/env python3
# ============================================================================
# anchor_model.py : a block's Liberty view anchored to one analysis
# ============================================================================
# OpenSTA's write_timing_model writes each clock-to-output arc as the latest
# arrival at the port (its late analysis) with no load on the port, plus the
# driving cell's load term: table(C) = late(0) + d(C) - d(C_pin), where d is
# the port driver's delay and C_pin the port's own load. Read at the port's
# own load plus a user's load C_s, the table misses the delay that C_s adds
# across the port's own wire, and a fast view so written reads early paths
# late.
#
# This script moves each clock-to-output table so that at C_pin + C_b it
# reads the arrival that the view session times with C_b on the port and the
# clock at its arc bound (flow/common/view_model.tcl), C_b being the port
# group's load bound: the early arrival for the fast view (--analysis
# early), the late one for the slow and typical views (--analysis late). The driver's load term between
# the table's points is kept. The arrivals come from the view session
# (flow/common/view_model.tcl: write_arrivals), timed as the writer times
# them: no derates and no input delays.
#
# Each arc's late arrival with no load is first matched against the
# writer's table at the pin's own load; a difference over 0.5 ps stops the
# script, since then the arrivals were not timed as the writer timed its
# arcs. An arc without an arrival, an arrival without an arc, or a line that
# the reader does not know stops it too. Setup and hold constraints, the
# clock tree path arcs and the combinational arcs are kept as written.
#
# Usage: anchor_model.py WRITER_LIB ARRIVALS VIEW_LIB --analysis early|late

import argparse
import sys

from liberty_text import LibertyError, only_cell, parse, pins, table_at, templates

MATCH_PS = 0.5
CLOCKED = {"rising_edge", "falling_edge"}


def read_arrivals(path):
    """{(port, clock, transition): (late, early, late_at_bounds, early_at_bounds, load)}"""
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 8 or fields[2] not in ("rise", "fall"):
                raise LibertyError(f"{path}:{number}: unparsed line: {line.strip()}")
            if "-" in fields[3:]:
                raise LibertyError(f"{path}:{number}: {fields[0]} from {fields[1]} lacks a late or early path")
            try:
                arrivals[tuple(fields[:3])] = tuple(float(value) for value in fields[3:])
            except ValueError as error:
                raise LibertyError(f"{path}:{number}: unparsed line: {line.strip()}") from error
    if not arrivals:
        raise LibertyError(f"{path}: no arrivals")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("writer_lib")
    parser.add_argument("arrivals")
    parser.add_argument("view_lib")
    parser.add_argument("--analysis", choices=("early", "late"), required=True)
    args = parser.parse_args()

    try:
        lines, root = parse(args.writer_lib)
        cell = only_cell(root, args.writer_lib)
        arrivals = read_arrivals(args.arrivals)
        index = templates(root)
        used = set()
        moves = []
        for name, pin in sorted(pins(cell).items()):
            own = float(pin.attributes.get("capacitance", "nan"))
            for timing in pin.find("timing"):
                if timing.attributes.get("timing_type") not in CLOCKED:
                    continue
                clock = timing.attributes.get("related_pin", "")
                for kind, transition in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    tables = timing.find(kind)
                    if len(tables) != 1:
                        raise LibertyError(f"{name} from {clock}: {len(tables)} {kind} tables")
                    key = (name, clock, transition)
                    if key not in arrivals:
                        raise LibertyError(f"{name} from {clock}, {transition}: an arc without an arrival")
                    used.add(key)
                    late, early, late_loaded, early_loaded, load = arrivals[key]
                    table = tables[0]
                    written = table_at(table, own, index)
                    if abs(written - late) > MATCH_PS:
                        raise LibertyError(f"{name} from {clock}, {transition}: the writer's arc reads "
                                           f"{written:.2f} ps at {own} fF, the late analysis {late:.2f} ps")
                    target = early_loaded if args.analysis == "early" else late_loaded
                    shift = target - table_at(table, own + load, index)
                    moves.append((shift, f"{name} from {clock}, {transition}"))
                    values_args, line_index = table.complex["values"]
                    values = [float(value) for value in values_args.strip().strip('"').split(",")]
                    moved = ",".join(f"{value + shift:.5f}" for value in values)
                    indent = lines[line_index][:len(lines[line_index]) - len(lines[line_index].lstrip())]
                    lines[line_index] = f'{indent}values("{moved}");'
        unused = sorted(set(arrivals) - used)
        if unused:
            raise LibertyError(f"{len(unused)} arrivals without an arc, first {unused[0]}")
        if not moves:
            raise LibertyError(f"{args.writer_lib}: no clock-to-output arcs")
        with open(args.view_lib, "w") as handle:
            handle.write("\n".join(lines))
    except (LibertyError, OSError, ValueError) as error:
        print(f"anchored model: {error}", file=sys.stderr)
        return 1
    low, high = min(moves), max(moves)
    print(f"anchored model: {len(moves)} clock-to-output tables anchored to the {args.analysis} analysis at "
          f"the bounds, moves {low[0]:+.2f} ps ({low[1]}) to {high[0]:+.2f} ps ({high[1]}); "
          f"written to {args.view_lib}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
