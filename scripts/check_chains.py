#!/usr/bin/env python3
# ============================================================================
# check_chains.py : tile and top scan chain definitions
# ============================================================================

import argparse
import re
import sys

SYNC_FIRST = re.compile(r"_sync\.stage1\b")
TOP_SYNC_FIRST = re.compile(r"(_sync[./])stage1\b")

TILE_ORDER = ["u_tile0", "u_tile4", "u_tile1", "u_tile5", "u_tile2", "u_tile6", "u_tile3", "u_tile7"]
TOP_GROUPS = {0: ["msched_top", "u_tile0", "u_tile4"], 1: ["u_tile1", "u_tile5"],
              2: ["u_tile2", "u_tile6"], 3: ["u_tile3", "u_tile7"]}


def read_chains(path):
    definition = read_definition(path)
    return (definition["flops_total"], definition["flops"], definition["chains"],
            definition["problems"])


def read_definition(path):
    definition = {"design": None, "flops_total": None, "flops": {}, "chains": {}, "segments": {},
                  "latches": {}, "groups": {}, "capture": [], "top_segments": {}, "shift": [],
                  "rises": [], "problems": []}
    problems = definition["problems"]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "design" and len(words) == 2:
                    definition["design"] = words[1]
                elif words[0] == "flops" and len(words) == 2:
                    definition["flops_total"] = int(words[1])
                elif words[0] == "flop" and len(words) in (6, 7):
                    chain, position, parity = map(int, words[1:4])
                    # The top's flop lines end with the group
                    entry = (position, parity, words[4], words[5]) + tuple(words[6:])
                    definition["flops"].setdefault(chain, []).append(entry)
                elif words[0] == "chain" and len(words) == 6:
                    definition["chains"][int(words[1])] = (int(words[2]), words[3], words[4], int(words[5]))
                elif words[0] == "segment" and len(words) == 8:
                    chain, position = map(int, words[1:3])
                    tile_chain, length, parity = map(int, words[4:7])
                    definition["segments"].setdefault(chain, []).append(
                        (position, words[3], tile_chain, length, parity, words[7]))
                elif words[0] == "latch" and len(words) == 7:
                    chain, position = map(int, words[1:3])
                    definition["latches"].setdefault(chain, []).append((position, *words[3:7]))
                elif words[0] == "group" and len(words) >= 3:
                    definition["groups"][words[1]] = (words[2], words[3:])
                elif words[0] in ("capture", "shift") and len(words) == 7:
                    definition[words[0]].append((int(words[1]), words[2], words[3], int(words[4]),
                                                 words[5], words[6]))
                elif words[0] == "top_segment" and len(words) == 6:
                    chain, position, index, length = map(int, words[1:5])
                    definition["top_segments"].setdefault(chain, []).append(
                        (position, index, length, words[5]))
                elif words[0] == "rise" and len(words) >= 4:
                    definition["rises"].append((words[1], int(words[2]), tuple(words[3:])))
                else:
                    raise ValueError
            except ValueError:
                problems.append(f"line {number}: cannot read '{line.rstrip()}'")
    return definition


# ============================================================================
# Top level
# ============================================================================

def sequencer_edge(state, levels, post_capture, scan_en):
    """One clk edge of the group clock sequencer in a test mode."""
    next_state = (state + 1) % 4
    if not scan_en and not post_capture:
        return 0, [0, 0, 0, 0], 1
    if not scan_en:
        return next_state, [int(next_state in (1, 2))] * 4, post_capture
    levels = [int((next_state == (group + 1) % 4 and (group == 0 or not post_capture))
                  or (next_state == (group + 2) % 4 and levels[group] == 1)) for group in range(4)]
    return next_state, levels, int(post_capture and state != 0)


def check_capture(steps, problems):
    if [step[0] for step in steps] != list(range(len(steps))) or not steps:
        problems.append(f"capture steps {[step[0] for step in steps]}, expected 0 upwards")
        return
    if steps[0][1:4] != ("stop", "clk", 0):
        problems.append("capture sequence does not start with clk stopped low")

    # From the end of a shift round: S0 with groups 2 and 3 high
    state, levels, post_capture, scan_en = 0, [0, 0, 1, 1], 0, 1
    captures = 0
    for number, action, signal, value, expected_state, expected_groups in steps:
        if action == "set" and signal == "scan_en" and value in (0, 1):
            if value == 1 and captures == 0:
                problems.append(f"capture step {number}: scan_en raised before the capture edge")
            scan_en = value
        elif action == "pulse" and signal == "clk" and value > 0:
            for _ in range(value):
                state, levels, post_capture = sequencer_edge(state, levels, post_capture, scan_en)
                if not scan_en and levels == [1, 1, 1, 1]:
                    captures += 1
        elif action != "stop":
            problems.append(f"capture step {number}: unknown action {action} {signal} {value}")
        groups = "".join(str(level) for level in levels)
        if (f"S{state}", groups) != (expected_state, expected_groups):
            problems.append(f"capture step {number}: sequencer gives S{state} {groups}, "
                            f"file gives {expected_state} {expected_groups}")
    if captures != 1:
        problems.append(f"capture sequence has {captures} capture edges, expected 1")
    if (scan_en, state, levels) != (1, 0, [0, 0, 0, 0]):
        problems.append("capture sequence does not end in S0 with every group low and scan_en high")


def check_shift(steps, capture, problems):
    if [step[0] for step in steps] != list(range(len(steps))) or not steps:
        problems.append(f"shift steps {[step[0] for step in steps]}, expected 0 upwards")
        return
    if steps[0][1:] != ("stop", "clk", 0, "S0", "0011"):
        problems.append("shift round does not start in S0 with clk stopped low and groups 2 and 3 high")

    # From the steady state and from the end of a capture: the same order
    starts = [("steady", [0, 0, 1, 1], 0)]
    if capture:
        starts.append(("after capture", [0, 0, 0, 0], 1))
    for name, levels, post_capture in starts:
        state = 0
        order = []
        for number, action, signal, value, expected_state, expected_groups in steps:
            if action == "pulse" and signal == "clk" and value == 1:
                before = levels
                state, levels, post_capture = sequencer_edge(state, levels, post_capture, 1)
                order.append([group for group in range(4) if not before[group] and levels[group]])
            elif action != "stop":
                problems.append(f"shift step {number}: {action} {signal} {value} in a shift round")
            groups = "".join(str(level) for level in levels)
            if name == "steady" and (f"S{state}", groups) != (expected_state, expected_groups):
                problems.append(f"shift step {number}: sequencer gives S{state} {groups}, "
                                f"file gives {expected_state} {expected_groups}")
        if order != [[0], [1], [2], [3]]:
            problems.append(f"shift round {name}: groups rise as {order}, expected 0, 1, 2, 3 in turn")
        if (state, levels) != (0, [0, 0, 1, 1]):
            problems.append(f"shift round {name} does not end in S0 with groups 2 and 3 high")


def check_rises(definition, problems):
    expected = []
    for phase in ("shift", "capture"):
        steps = definition[phase]
        levels = steps[0][5] if steps else ""
        for number, _, _, _, _, groups in steps:
            clocks = tuple(f"scan_clk{group}" for group in range(min(len(levels), len(groups)))
                           if levels[group] == "0" and groups[group] == "1")
            if clocks:
                expected.append((phase, number, clocks))
            levels = groups
    if definition["rises"] != expected:
        problems.append(f"rise records {definition['rises']}, the steps give {expected}")


def segments_of(elements):
    return [element for element in elements if element[2] == "segment"]


def check_top(definition, args):
    problems = definition["problems"]
    flops_total = definition["flops_total"]
    chains = definition["chains"]

    if flops_total is None:
        problems.append("no 'flops' line")
    if sorted(chains) != list(range(args.count)):
        problems.append(f"chains {sorted(chains)}, expected 0 to {args.count - 1}")

    # Tile chains the segments stand for
    tile_chains = {}
    tile_flops = {}
    if not args.tile_chains:
        problems.append("a top definition needs --tile-chains")
    else:
        try:
            _, tile_flops, tile_chains, tile_problems = read_chains(args.tile_chains)
        except OSError as error:
            problems.append(str(error))
        else:
            problems.extend(f"{args.tile_chains}: {problem}" for problem in tile_problems)
    longest_tile = max((length for length, *_ in tile_chains.values()), default=0)

    # Each chain as elements in order: (position, size, kind, name, group, record)
    seen = {}
    lengths = []
    latch_count = 0
    longest_top = 0
    for chain, (length, in_port, out_port, out_parity) in sorted(chains.items()):
        lengths.append(length)
        if in_port != f"scan_in[{chain}]" or out_port != f"scan_out[{chain}]":
            problems.append(f"chain {chain} runs from {in_port} to {out_port}")
        if out_parity not in (0, 1):
            problems.append(f"chain {chain}: output parity {out_parity}")
        elements = []
        for position, parity, domain, name, *group in definition["flops"].get(chain, []):
            elements.append((position, 1, "flop", name, group[0] if group else "none", parity))
        for position, name, tile_chain, size, parity, group in definition["segments"].get(chain, []):
            elements.append((position, size, "segment", name, group, (tile_chain, parity)))
        for position, name, from_group, to_group, enable in definition["latches"].get(chain, []):
            elements.append((position, 0, "latch", name, None, (from_group, to_group, enable)))
            latch_count += 1
        elements.sort(key=lambda element: (element[0], element[1] != 0))

        # Positions run without gap or overlap
        position = 0
        for start, size, kind, name, _, _ in elements:
            if start != position:
                problems.append(f"chain {chain}: {kind} {name} at position {start}, expected {position}")
                position = start
            position += size
        if position != length:
            problems.append(f"chain {chain}: elements end at position {position}, chain length {length}")

        # Tile segments
        segments = [element for element in elements if element[2] == "segment"]
        if [element[3] for element in segments] != TILE_ORDER:
            problems.append(f"chain {chain}: segments {[element[3] for element in segments]}")
        for _, size, _, name, _, (tile_chain, parity) in segments:
            if tile_chain != chain:
                problems.append(f"chain {chain}: {name} enters at its chain {tile_chain}")
            if tile_chain in tile_chains and tile_chains[tile_chain][0] != size:
                problems.append(f"chain {chain}: {name} length {size}, tile chain {tile_chain} "
                                f"has {tile_chains[tile_chain][0]}")
            elif tile_chain not in tile_chains and tile_chains:
                problems.append(f"chain {chain}: tile chain {tile_chain} is not in the tile file")
            if parity not in (0, 1):
                problems.append(f"chain {chain}: {name} parity {parity}")

        # Segment clocks against the group records of the specification
        tile_group = {name: str(group) for group, names in TOP_GROUPS.items() for name in names}
        for _, _, kind, name, group, _ in elements:
            owner = name if kind == "segment" else "msched_top"
            if kind != "latch" and group != tile_group.get(owner):
                problems.append(f"chain {chain}: {kind} {name} on group {group}, "
                                f"{owner} is in group {tile_group.get(owner)}")

        # Top segments: each run of top flops once, and the lengths sum to the chain
        runs = []
        previous_kind = None
        for start, size, kind, _, group, _ in elements:
            if kind == "flop" and previous_kind == "flop":
                runs[-1][1] += 1
                runs[-1][2].add(group)
            elif kind == "flop":
                runs.append([start, 1, {group}])
            previous_kind = kind
        expected_runs = [(start, size, next(iter(groups)) if len(groups) == 1 else "mixed")
                         for start, size, groups in runs]
        top_segments = definition["top_segments"].get(chain, [])
        listed = [(position, size, group) for position, _, size, group in top_segments]
        if listed != expected_runs:
            problems.append(f"chain {chain}: top segments {listed}, the flop records give {expected_runs}")
        indices = [index for _, index, _, _ in top_segments]
        if indices != [2 * chain, 2 * chain + 1]:
            problems.append(f"chain {chain}: top segments {indices}, expected {2 * chain} and {2 * chain + 1}")
        owners = [kind == "segment" and name or "msched_top"
                  for position, kind, name in sorted([(start, "top", None) for start, *_ in top_segments]
                                                     + [(element[0], "segment", element[3])
                                                        for element in segments_of(elements)])]
        expected_owners = ["msched_top", TILE_ORDER[0], "msched_top"] + TILE_ORDER[1:]
        if owners != expected_owners:
            problems.append(f"chain {chain}: segments in the order {owners}")
        total = (sum(size for _, _, size, _ in top_segments)
                 + sum(element[1] for element in segments_of(elements)))
        if total != length:
            problems.append(f"chain {chain}: top segments and tile segments sum to {total}, chain length {length}")

        # Top flops: runs no longer than a tile chain, synchronizer pairs kept
        run = 0
        for index, (_, _, kind, name, _, parity) in enumerate(elements):
            if kind != "flop":
                run = 0
                continue
            run += 1
            longest_top = max(longest_top, run)
            if longest_tile and run == longest_tile + 1:
                problems.append(f"chain {chain}: top segment longer than the longest tile chain "
                                f"({longest_tile}) at {name}")
            if name in seen:
                problems.append(f"{name} is in chain {seen[name]} and chain {chain}")
            seen[name] = chain
            if parity not in (0, 1):
                problems.append(f"chain {chain}: {name} parity {parity}")
            if TOP_SYNC_FIRST.search(name):
                following = elements[index + 1][3] if index + 1 < len(elements) else out_port
                if following != TOP_SYNC_FIRST.sub(r"\1q", name):
                    problems.append(f"chain {chain}: synchronizer first stage {name} is followed by {following}")

        # Group crossings: exactly one latch each, only to the next group
        previous = None
        between = []
        for element in elements:
            if element[2] == "latch":
                between.append(element)
                continue
            if not element[4].isdigit():
                problems.append(f"chain {chain}: {element[2]} {element[3]} has no group clock ({element[4]})")
            elif previous is None:
                if between or element[4] != "0":
                    problems.append(f"chain {chain} starts in group {element[4]} after {len(between)} latches")
            elif previous[4].isdigit():
                from_group, to_group = int(previous[4]), int(element[4])
                if from_group == to_group and between:
                    problems.append(f"chain {chain}: latch {between[0][3]} inside group {from_group}")
                elif from_group != to_group:
                    if to_group != from_group + 1:
                        problems.append(f"chain {chain}: {previous[3]} in group {from_group} "
                                        f"feeds {element[3]} in group {to_group}")
                    if len(between) != 1:
                        problems.append(f"chain {chain}: {len(between)} latches from {previous[3]} "
                                        f"to {element[3]}")
                    for _, _, _, name, _, (latch_from, latch_to, enable) in between:
                        if (latch_from, latch_to, enable) != (str(from_group), str(to_group),
                                                              f"scan_clk{from_group}"):
                            problems.append(f"chain {chain}: latch {name} reads {latch_from} to "
                                            f"{latch_to} on {enable}")
            previous = element
            between = []
        if between:
            problems.append(f"chain {chain} ends on latch {between[-1][3]}")

        # The chain must not end on a synchronizer first stage
        last = [element for element in elements if element[2] != "latch"][-1:] or [None]
        if last[0] is None:
            problems.append(f"chain {chain} is empty")
        elif last[0][2] == "segment" and last[0][5][0] in tile_chains:
            members = sorted(tile_flops.get(last[0][5][0], []))
            if not members or SYNC_FIRST.search(members[-1][3]):
                problems.append(f"chain {chain} ends on {last[0][3]} "
                                f"{members[-1][3] if members else 'with no flops'}")
        elif last[0][2] == "flop" and TOP_SYNC_FIRST.search(last[0][3]):
            problems.append(f"chain {chain} ends on synchronizer first stage {last[0][3]}")

    if latch_count != 3 * args.count:
        problems.append(f"{latch_count} lockup latches, expected {3 * args.count}")

    # Group clocks and members
    groups = definition["groups"]
    expected = {str(group): (f"scan_clk{group}", members) for group, members in TOP_GROUPS.items()}
    for group in sorted(set(groups) | set(expected)):
        if groups.get(group) != expected.get(group):
            problems.append(f"group {group}: {groups.get(group)}, expected {expected.get(group)}")

    check_capture(definition["capture"], problems)
    check_shift(definition["shift"], definition["capture"], problems)
    check_rises(definition, problems)
    extra = sorted(set(definition["top_segments"]) - set(chains))
    if extra:
        problems.append(f"top segments of chains {extra}, which have no chain record")
    capture_rises = [clocks for phase, _, clocks in definition["rises"] if phase == "capture"]
    if capture_rises != [tuple(f"scan_clk{group}" for group in range(4))]:
        problems.append(f"capture pulses raise {capture_rises}, expected one pulse on every group clock")

    # Coverage and balance
    if flops_total is not None and len(seen) != flops_total:
        problems.append(f"{len(seen)} top flops in chains, {flops_total} in the design")
    spread = 0.0
    if lengths and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        if spread > args.balance:
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)}, {spread:.2f}% apart")

    print(f"chains {len(chains)}, top flops {len(seen)} of {flops_total}, latches {latch_count}, "
          f"lengths {min(lengths, default=0)} to {max(lengths, default=0)} ({spread:.2f}% apart), "
          f"longest top segment {longest_top}, longest tile chain {longest_tile}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check a scan chain definition file.")
    parser.add_argument("chains", help="chain definition file")
    parser.add_argument("--count", type=int, default=12, help="chains required")
    parser.add_argument("--balance", type=float, default=2.0,
                        help="largest spread of chain lengths, percent of the longest")
    parser.add_argument("--tile-chains", help="tile chain file, for a top definition")
    args = parser.parse_args()

    try:
        definition = read_definition(args.chains)
    except OSError as error:
        print(f"FAIL {error}")
        return 1

    if definition["segments"] or definition["latches"] or definition["design"] == "msched_top":
        problems = check_top(definition, args)
        return report(problems)

    flops_total = definition["flops_total"]
    flops = definition["flops"]
    chains = definition["chains"]
    problems = definition["problems"]
    if any(definition[part] for part in ("groups", "capture", "top_segments", "shift", "rises")):
        problems.append("group, capture, top_segment, shift or rise lines in a tile definition")
    for chain, members in flops.items():
        for entry in members:
            if len(entry) != 4:
                problems.append(f"chain {chain}: flop line with a group in a tile definition")
        flops[chain] = [entry[:4] for entry in members]

    # Header and chain records
    if flops_total is None:
        problems.append("no 'flops' line")
    if sorted(chains) != list(range(args.count)):
        problems.append(f"chains {sorted(chains)}, expected 0 to {args.count - 1}")

    # Each chain
    seen = {}
    lengths = []
    for chain, (length, in_port, out_port, out_parity) in sorted(chains.items()):
        members = sorted(flops.get(chain, []))
        lengths.append(length)
        if in_port != f"scan_in[{chain}]" or out_port != f"scan_out[{chain}]":
            problems.append(f"chain {chain} runs from {in_port} to {out_port}")
        if length == 0 or [m[0] for m in members] != list(range(length)):
            problems.append(f"chain {chain}: {len(members)} flop lines for a length of {length}")
            continue
        for position, (_, parity, _, name) in enumerate(members):
            if name in seen:
                problems.append(f"{name} is in chain {seen[name]} and chain {chain}")
            seen[name] = chain
            if parity not in (0, 1):
                problems.append(f"chain {chain} position {position}: parity {parity}")
            if SYNC_FIRST.search(name):
                following = members[position + 1][3] if position + 1 < length else out_port
                if following != SYNC_FIRST.sub("_sync.q", name):
                    problems.append(f"chain {chain}: synchronizer first stage {name} is followed by {following}")
        if out_parity not in (0, 1):
            problems.append(f"chain {chain}: output parity {out_parity}")

    # Coverage and balance
    if flops_total is not None and len(seen) != flops_total:
        problems.append(f"{len(seen)} flops in chains, {flops_total} in the design")
    if lengths and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        if spread > args.balance:
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)}, {spread:.2f}% apart")
    else:
        spread = 0.0

    ring = sum(1 for members in flops.values() for m in members if m[2] == "ring")
    print(f"chains {len(chains)}, flops {len(seen)} of {flops_total}, ring-domain flops {ring}, "
          f"lengths {min(lengths, default=0)} to {max(lengths, default=0)} ({spread:.2f}% apart)")
    return report(problems)


def report(problems):
    for problem in problems[:40]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL {len(problems)} problems")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
