#!/usr/bin/env python3
# ============================================================================
# drc_markers.py : counts of a detailed-route violation report by kind and place
# ============================================================================
# Reads the router's report (-output_drc, 5_route_drc.rpt*) and prints the
# markers by type and layer, by 10 um of x and of y, by the supply nets they
# touch, and by their x offset from the top's M7 strap pattern (first strap's
# left edge at --strap-x, pitch --strap-pitch). A report with no marker, or a
# marker entry that does not parse, is an error.

import argparse
import collections
import re
import sys

TYPE  = re.compile(r"\s*(?P<type>.+?)\s*$", re.M)
SRCS  = re.compile(r"^\s*srcs:(?P<srcs>.*)$", re.M)
BBOX  = re.compile(r"^\s*bbox = \((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - "
                   r"\((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) on Layer (?P<layer>\S+)", re.M)


def parse(entry):
    """One marker from the text after 'violation type:', or None."""
    kind = TYPE.match(entry)
    srcs = SRCS.search(entry)
    bbox = BBOX.search(entry)
    if not (kind and srcs and bbox):
        return None
    marker = bbox.groupdict()
    marker["type"] = kind.group("type")
    marker["srcs"] = srcs.group("srcs")
    return marker


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--strap-x", type=float, default=2.808,
                        help="left edge of the first M7 strap (um)")
    parser.add_argument("--strap-pitch", type=float, default=10.8)
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    text = open(args.report).read()
    entries = text.split("violation type:")[1:]
    if not entries:
        sys.exit(f"{args.report}: no violation entries")
    markers = [parse(entry) for entry in entries]
    if None in markers:
        sys.exit(f"{args.report}: {len(entries)} entries, {markers.count(None)} unparsed")

    for m in markers:
        m["x"] = (float(m["x0"]) + float(m["x1"])) / 2
        m["y"] = (float(m["y0"]) + float(m["y1"])) / 2

    print(f"{args.report}: {len(markers)} markers")
    print("by type and layer:")
    kinds = collections.Counter((m["type"], m["layer"]) for m in markers)
    for (kind, layer), count in kinds.most_common(args.top):
        print(f"  {count:6d}  {kind} {layer}")

    for axis in ("x", "y"):
        print(f"by 10 um of {axis}:")
        bins = collections.Counter(int(m[axis] // 10) * 10 for m in markers)
        for low in sorted(bins):
            print(f"  {low:5d} to {low + 10:5d} um  {bins[low]:6d}")

    supply = sum(1 for m in markers if re.search(r"net:(VDD|VSS)\b", m["srcs"]))
    print(f"touching VDD or VSS: {supply}")

    print(f"by x offset from the strap pattern ({args.strap_x} + k * {args.strap_pitch} um), 0.5 um bins:")
    offsets = collections.Counter(
        int(((m["x"] - args.strap_x) % args.strap_pitch) // 0.5) for m in markers)
    for step in sorted(offsets):
        print(f"  {step * 0.5:5.1f} to {step * 0.5 + 0.5:5.1f} um  {offsets[step]:6d}")


if __name__ == "__main__":
    main()
