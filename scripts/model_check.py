#!/usr/bin/env python3
# ============================================================================
# model_check.py : each Liberty view against its level's netlist and SPEF
# ============================================================================
# For each level and corner, the boundary paths are timed twice in OpenSTA
# (scripts/model_check.tcl): on the level's netlist with its SPEF, and on a
# wrapper around one instance of the level's Liberty view, in the same check
# constraints and environment. The rule (integration notes, section on the
# timing models):
#   - clock-to-output: at SS and TT the model's arc is not earlier than the
#     netlist's latest arrival; at FF it is not later than the netlist's
#     earliest arrival; every output pin, both transitions;
#   - setup constraints (at SS and TT) and hold constraints (at FF) of every
#     input group at the netlist's worst pin: the model's is not smaller than
#     the netlist's; the other kind is reported and not judged;
#   - the model is pessimistic by at most max(BOUND_PS, BOUND_PCT of the
#     netlist's figure), and optimistic by at most EPSILON_PS, the numerical
#     tolerance that the integration notes derive.
# An arc or path found on one side only, a missing view or file, a session
# that fails or ends without its last line, or a line that is not read fails
# the check. Output: one line a level, corner and kind with the worst
# figures, and MODEL_CHECK PASS or FAIL.
#
# Usage: model_check.py VIEWS --work DIR [--levels tile top] [--corners ...]

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_text import LibertyError, only_cell, parse, pins  # noqa: E402

BOUND_PS = 10.0
BOUND_PCT = 5.0
EPSILON_PS = 1.0
CORNERS = ("slow", "typical", "fast")
PROJECT = Path(__file__).resolve().parent.parent
DROP = re.compile(r"^\s*(set_input_delay|set_output_delay|set_load|set_driving_cell|source\s|"
                  r"set\s+\w+\s+\[at_mean_arrival)")


class CheckError(Exception):
    pass


def sdc_commands(text):
    """SDC text as whole commands, continuation lines joined."""
    commands, current = [], ""
    for line in text.split("\n"):
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        commands.append(current + line)
        current = ""
    if current:
        commands.append(current)
    return commands


def check_sdc(view_sdc, path):
    """The view's constraints without port delays, loads, driving cells and
    the sign-off helper that computes the port delays' reference."""
    if not view_sdc.exists():
        raise CheckError(f"missing view constraints {view_sdc}")
    kept = [f"# From {view_sdc.name} by scripts/model_check.py: port delays, loads and driving cells left out"]
    for command in sdc_commands(view_sdc.read_text()):
        if DROP.match(command):
            continue
        if "$outside" in command or "_outside" in command:
            raise CheckError(f"{view_sdc}: a command that uses a port reference is not a port delay: {command}")
        kept.append(command)
    path.write_text("\n".join(kept) + "\n")


def model_ports(lib_path):
    """Ports of the model: {name: (direction, bus range or None)} in file order."""
    lines, root = parse(lib_path)
    cell = only_cell(root, lib_path)
    buses = {}
    for group in root.find("type"):
        buses[group.name] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
    ports = {}
    for group in cell.groups:
        if group.kind == "pin":
            ports[group.name] = (group.attributes.get("direction"), None)
        elif group.kind == "bus":
            bus_type = group.attributes.get("bus_type", group.name)
            if bus_type not in buses:
                raise CheckError(f"{lib_path}: bus {group.name} of unknown type {bus_type}")
            member = group.find("pin")
            direction = group.attributes.get("direction") or (member[0].attributes.get("direction") if member else None)
            ports[group.name] = (direction, buses[bus_type])
    for name, (direction, _) in ports.items():
        if direction not in ("input", "output"):
            raise CheckError(f"{lib_path}: port {name} has direction {direction}")
    return ports, cell


def combinational_arcs(cell):
    count = 0
    for pin in pins(cell).values():
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type", "combinational") == "combinational":
                count += 1
    return count


SUPPLIES = ("VDD", "VSS")
# Input groups whose setup and hold are reported and not judged, with the
# reason. The tile's test_mode selects its clock muxes and is held constant
# by case analysis in every mode of the top (0 in func, 1 in shift and
# capture, constraints/msched_top.*.sdc), so no mode times its arcs; its
# figures moved by up to 2.9 ps with the 820 ps transition bound.
NOT_JUDGED = {("tile", "test_mode"): "held constant in every mode of the top"}


def write_wrapper(design, ports, path):
    """The wrapper leaves the view's supply pins (VDD and VSS, inputs without
    arcs in the writer's Liberty) unconnected, as the netlist has no such
    ports."""
    declarations, connections = [], []
    for name, (direction, bus) in ports.items():
        if name in SUPPLIES:
            continue
        width = f"[{bus[0]}:{bus[1]}] " if bus else ""
        declarations.append(f"  {direction} {width}{name}")
        connections.append(f"    .{name}({name})")
    path.write_text(
        f"// Generated by scripts/model_check.py: one {design} around its Liberty view\n"
        f"module {design}_check (\n" + ",\n".join(declarations) + "\n);\n"
        f"  {design} u_model (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def run_session(side, level, design, corner, views, work, check_sdc_path, wrapper):
    out = work / f"{level}_{corner}_{side}.csv"
    log = work / f"{level}_{corner}_{side}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ, CHECK_SIDE=side, CHECK_LEVEL=level, CHECK_DESIGN=design, CHECK_CORNER=corner,
               CHECK_VIEWS=str(views), CHECK_SDC=str(check_sdc_path), CHECK_WRAPPER=str(wrapper),
               CHECK_OUT=str(out), CHECK_BOUNDS_OUT=str(work / f"{level}_{corner}_bounds.csv"),
               CHECK_INPUT_PINS="all" if side == "model" else "group")
    env.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4",
                               str(PROJECT / "scripts/model_check.tcl")],
                              stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    text = log.read_text()
    if code != 0 or f"MODEL_CHECK DONE {side} {level} {corner}" not in text:
        raise CheckError(f"{side} session of {level} at {corner} failed (exit {code}), see {log}")
    rows = {}
    with open(out) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["kind", "port", "clock", "transition", "value_ps", "pin"]:
            raise CheckError(f"{out}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6 or row[0] not in ("out_late", "out_early", "setup", "hold"):
                raise CheckError(f"{out}:{number}: unparsed line {row}")
            kind, port, clock, transition, value, pin = row
            try:
                value = float(value)
            except ValueError as error:
                raise CheckError(f"{out}:{number}: unparsed value {value}") from error
            rows[(kind, port, clock, transition)] = (value, pin)
    if not rows:
        raise CheckError(f"{out}: no figures")
    return rows


def judge_bounds(corner, path, tile_lib):
    """The top's boundary of the tiles against the tile's bounds. Returns
    (problems, summary lines)."""
    problems, summary = [], []
    if not path.exists():
        return [f"top {corner}: no boundary figures ({path})"], summary
    _, cell = model_ports(tile_lib)
    own = {name: float(pin.attributes.get("capacitance", "nan")) for name, pin in pins(cell).items()}
    late = corner != "fast"
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["group", "direction", "kind", "measured_min", "measured_max", "bound", "pin_min", "pin_max"]:
            raise CheckError(f"{path}: unexpected header {header}")
        rows = list(reader)
    if not rows:
        raise CheckError(f"{path}: no figures")
    for row in rows:
        if len(row) != 8:
            raise CheckError(f"{path}: unparsed line {row}")
        group, direction, kind, low, high, bound, pin_low, pin_high = row
        low, high, bound = float(low), float(high), float(bound)
        if kind == "load":
            # the net's capacitance less the tile pin's own
            def own_cap(pin):
                name = pin.split("/", 1)[1]
                if name not in own:
                    raise CheckError(f"{pin}: no pin {name} in {tile_lib}")
                return own[name]
            low, high = low - own_cap(pin_low), high - own_cap(pin_high)
        # Which side the bound must lie on
        upper = kind in ("clock_arc", "data", "load") if late else kind == "clock_check"
        if upper:
            ok, figure, pin = bound >= high, high, pin_high
        else:
            ok, figure, pin = bound <= low, low, pin_low
        unit = "fF" if kind == "load" else "ps"
        side = "at least" if upper else "at most"
        line = (f"top {corner} boundary {group} {kind}: the top gives {figure:.1f} {unit} ({pin}), "
                f"the tile's bound {bound:g} {unit} must be {side} that")
        summary.append(line + ("" if ok else ": FAILED"))
        if not ok:
            problems.append(line)
    return problems, summary


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def judge(level, corner, netlist, model):
    """Returns (problems, summary lines)."""
    problems, summary = [], []
    # Clock-to-output, every pin: late at SS and TT, early at FF
    kind = "out_early" if corner == "fast" else "out_late"
    worst = {}
    net_outs = {key for key in netlist if key[0] == kind}
    model_outs = {key for key in model if key[0] == kind}
    for key in sorted(net_outs - model_outs):
        problems.append(f"{level} {corner}: {key[1]} from {key[2]} ({key[3]}) has a path in the netlist and no arc in the model")
    for key in sorted(model_outs - net_outs):
        problems.append(f"{level} {corner}: {key[1]} from {key[2]} ({key[3]}) has an arc in the model and no path in the netlist")
    for key in sorted(net_outs & model_outs):
        net = netlist[key][0]
        mod = model[key][0]
        # Pessimism: later than the netlist for a late arc, earlier for an early one
        pessimism = mod - net if kind == "out_late" else net - mod
        bound = max(BOUND_PS, BOUND_PCT / 100 * abs(net))
        port = key[1]
        if pessimism < -EPSILON_PS:
            problems.append(f"{level} {corner}: {port} from {key[2]} ({key[3]}) model {mod:.1f} ps, netlist "
                            f"{net:.1f} ps: optimistic by {-pessimism:.1f} ps")
        elif pessimism > bound:
            problems.append(f"{level} {corner}: {port} from {key[2]} ({key[3]}) model {mod:.1f} ps, netlist "
                            f"{net:.1f} ps: pessimistic by {pessimism:.1f} ps, over {bound:.1f} ps")
        group = (group_of(port), key[2])
        entry = worst.setdefault(group, {"low": None, "high": None, "min_p": None, "max_p": None})
        if entry["high"] is None or net > entry["high"][0]:
            entry["high"] = (net, mod, port)
        if entry["low"] is None or net < entry["low"][0]:
            entry["low"] = (net, mod, port)
        if entry["min_p"] is None or pessimism < entry["min_p"][0]:
            entry["min_p"] = (pessimism, port)
        if entry["max_p"] is None or pessimism > entry["max_p"][0]:
            entry["max_p"] = (pessimism, port)
    for (group, clock), entry in sorted(worst.items()):
        high, low = entry["high"], entry["low"]
        summary.append(f"{level} {corner} {kind} {group} from {clock}: worst pin {high[2]} netlist {high[0]:.1f} "
                       f"model {high[1]:.1f} ps; best pin {low[2]} netlist {low[0]:.1f} model {low[1]:.1f} ps; "
                       f"pessimism {entry['min_p'][0]:+.1f} to {entry['max_p'][0]:+.1f} ps")
    # Setup and hold of every input group at the netlist's worst pin: hold
    # judged at FF, setup at SS and TT, the other reported
    judged_check = "hold" if corner == "fast" else "setup"
    for check in ("setup", "hold"):
        net_keys = {key for key in netlist if key[0] == check}
        model_groups = {(check, group_of(key[1]), key[2], key[3]) for key in model if key[0] == check}
        for key in sorted(model_groups - net_keys):
            problems.append(f"{level} {corner}: {check} of {key[1]} against {key[2]} ({key[3]}) has an arc in the "
                            f"model and no path in the netlist")
        for key in sorted(net_keys):
            net, pin = netlist[key]
            model_key = (check, pin, key[2], key[3])
            if model_key not in model:
                problems.append(f"{level} {corner}: {check} of {pin} against {key[2]} ({key[3]}) has a path in the "
                                f"netlist and no arc in the model")
                continue
            mod = model[model_key][0]
            pessimism = mod - net
            bound = max(BOUND_PS, BOUND_PCT / 100 * abs(net))
            verdict = "ok"
            if (level, key[1]) in NOT_JUDGED:
                verdict = f"not judged: {NOT_JUDGED[(level, key[1])]}"
            elif check != judged_check:
                verdict = f"not judged: the {corner} view serves {judged_check}"
            elif pessimism < -EPSILON_PS:
                verdict = "optimistic"
                problems.append(f"{level} {corner}: {check} of {pin} against {key[2]} ({key[3]}) model {mod:.1f} ps, "
                                f"netlist {net:.1f} ps: optimistic by {-pessimism:.1f} ps")
            elif pessimism > bound:
                verdict = "too pessimistic"
                problems.append(f"{level} {corner}: {check} of {pin} against {key[2]} ({key[3]}) model {mod:.1f} ps, "
                                f"netlist {net:.1f} ps: pessimistic by {pessimism:.1f} ps, over {bound:.1f} ps")
            summary.append(f"{level} {corner} {check} {key[1]} against {key[2]} ({key[3]}): worst pin {pin} "
                           f"netlist {net:.1f} model {mod:.1f} ps, pessimism {pessimism:+.1f} ps ({verdict})")
    return problems, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="hand-off folder with msched_tile/ and msched_top/")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", default=["tile", "top"], choices=["tile", "top", "case"],
                        help="case: the check's own test block (tests/checks/model_case), with --design")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--design", help="the design's name where it is not msched_LEVEL (one level only)")
    args = parser.parse_args()
    if args.design and len(args.levels) != 1:
        parser.error("--design names the design of one level")
    if "case" in args.levels and not args.design:
        parser.error("the level case needs --design")
    args.work.mkdir(parents=True, exist_ok=True)

    problems = []
    for level in args.levels:
        design = args.design or f"msched_{level}"
        for corner in args.corners:
            try:
                lib = args.views / design / f"{design}_{corner}.lib"
                if not lib.exists():
                    raise CheckError(f"missing view {lib}")
                ports, cell = model_ports(lib)
                wrapper = args.work / f"{design}_check.v"
                write_wrapper(design, ports, wrapper)
                sdc = args.work / f"{level}_{corner}.check.sdc"
                check_sdc(args.views / design / f"{design}_{corner}.views.sdc", sdc)
                netlist = run_session("netlist", level, design, corner, args.views, args.work, sdc, wrapper)
                model = run_session("model", level, design, corner, args.views, args.work, sdc, wrapper)
                found, summary = judge(level, corner, netlist, model)
                if level == "top":
                    more, lines = judge_bounds(corner, args.work / f"{level}_{corner}_bounds.csv",
                                               args.views / "msched_tile" / f"msched_tile_{corner}.lib")
                    found += more
                    summary += lines
                for line in summary:
                    print(line)
                print(f"{level} {corner}: {combinational_arcs(cell)} combinational arcs not compared "
                      f"and the clock tree path arcs not compared (the check covers clock-to-output, setup and hold)")
                problems += found
                print(f"{level} {corner}: {len(found)} problems")
            except (CheckError, LibertyError, OSError) as error:
                problems.append(f"{level} {corner}: {error}")
                print(f"{level} {corner}: ERROR {error}")
    for problem in problems:
        print(f"FAIL {problem}")
    print("MODEL_CHECK PASS" if not problems else f"MODEL_CHECK FAIL ({len(problems)} problems)")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
