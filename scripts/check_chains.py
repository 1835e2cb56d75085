#!/usr/bin/env python3
# ============================================================================
# check_chains.py : scan chain count, balance and ends
# ============================================================================

import argparse
import re
import sys

SYNC_FIRST = re.compile(r"_sync\.stage1\b")


def read_chains(path):
    flops_total = None
    flops = {}
    chains = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "design" and len(words) == 2:
                    continue
                if words[0] == "flops" and len(words) == 2:
                    flops_total = int(words[1])
                elif words[0] == "flop" and len(words) == 6:
                    chain, position, parity = map(int, words[1:4])
                    flops.setdefault(chain, []).append((position, parity, words[4], words[5]))
                elif words[0] == "chain" and len(words) == 6:
                    chains[int(words[1])] = (int(words[2]), words[3], words[4], int(words[5]))
                else:
                    raise ValueError
            except ValueError:
                problems.append(f"line {number}: cannot read '{line.rstrip()}'")
    return flops_total, flops, chains, problems


def main():
    parser = argparse.ArgumentParser(description="Check a scan chain definition file.")
    parser.add_argument("chains", help="chain definition file")
    parser.add_argument("--count", type=int, default=12, help="chains required")
    parser.add_argument("--balance", type=float, default=2.0,
                        help="largest spread of chain lengths, percent of the longest")
    args = parser.parse_args()

    try:
        flops_total, flops, chains, problems = read_chains(args.chains)
    except OSError as error:
        print(f"FAIL {error}")
        return 1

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
    for problem in problems[:40]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL {len(problems)} problems")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
