#!/usr/bin/env python3
# ============================================================================
# early_model.py : a block's fast Liberty view from the early analysis
# ============================================================================
# OpenSTA's write_timing_model writes each clock-to-output arc as the latest
# arrival at the port (its late analysis) plus the driving cell's load term:
# table(C) = late + d(C) - d(C_pin), where d is the port driver's delay and
# C_pin the port's own load. This script writes the same table from the early
# analysis, table(C) = early + d(C) - d(C_pin), by adding early - late of the
# same port, clock and output transition to each value of cell_rise and
# cell_fall. The arrivals come from the view session itself
# (flow/common/view_model.tcl: write_arrivals), timed as the writer times
# them (no derates, no port loads).
#
# Each arc's late arrival is first matched against the writer's table at the
# pin's own load; a difference over 0.5 ps stops the script, since then the
# arrivals were not timed as the writer timed its arcs. An arc without an
# arrival, an arrival without an arc, or a line that the reader does not know
# stops it too. Setup and hold constraints, the clock tree path arcs and the
# combinational arcs are kept as written.
#
# Usage: early_model.py LATE_LIB ARRIVALS EARLY_LIB

import argparse
import sys

from liberty_text import LibertyError, only_cell, parse, pins, table_at, templates

MATCH_PS = 0.5
CLOCKED = {"rising_edge", "falling_edge"}


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or fields[2] not in ("rise", "fall"):
                raise LibertyError(f"{path}:{number}: unparsed line: {line.strip()}")
            port, clock, transition, late, early = fields
            if late == "-" or early == "-":
                raise LibertyError(f"{path}:{number}: {port} from {clock} has no {'late' if late == '-' else 'early'} path")
            arrivals[(port, clock, transition)] = (float(late), float(early))
    if not arrivals:
        raise LibertyError(f"{path}: no arrivals")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("late_lib")
    parser.add_argument("arrivals")
    parser.add_argument("early_lib")
    args = parser.parse_args()

    try:
        lines, root = parse(args.late_lib)
        cell = only_cell(root, args.late_lib)
        arrivals = read_arrivals(args.arrivals)
        index = templates(root)
        used = set()
        largest = 0.0
        worst = ""
        edits = 0
        for name, pin in sorted(pins(cell).items()):
            load = float(pin.attributes.get("capacitance", "nan"))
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
                    late, early = arrivals[key]
                    table = tables[0]
                    written = table_at(table, load, index)
                    if abs(written - late) > MATCH_PS:
                        raise LibertyError(f"{name} from {clock}, {transition}: the writer's arc reads "
                                           f"{written:.2f} ps at {load} fF, the late analysis {late:.2f} ps")
                    shift = early - late
                    if shift > 0:
                        raise LibertyError(f"{name} from {clock}, {transition}: early {early:.2f} ps "
                                           f"after late {late:.2f} ps")
                    if -shift > largest:
                        largest, worst = -shift, f"{name} from {clock}, {transition}"
                    values_args, line_index = table.complex["values"]
                    values = [float(value) for value in values_args.strip().strip('"').split(",")]
                    moved = ",".join(f"{value + shift:.5f}" for value in values)
                    indent = lines[line_index][:len(lines[line_index]) - len(lines[line_index].lstrip())]
                    lines[line_index] = f'{indent}values("{moved}");'
                    edits += 1
        unused = sorted(set(arrivals) - used)
        if unused:
            raise LibertyError(f"{len(unused)} arrivals without an arc, first {unused[0]}")
        library = root.name
        head = lines[root.line]
        if library not in head:
            raise LibertyError(f"{args.late_lib}: library name not on its head line")
        with open(args.early_lib, "w") as handle:
            handle.write("\n".join(lines))
    except (LibertyError, OSError, ValueError) as error:
        print(f"early model: {error}", file=sys.stderr)
        return 1
    print(f"early model: {edits} clock-to-output tables moved to the early analysis, "
          f"largest move {largest:.2f} ps ({worst}); written to {args.early_lib}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
