# ============================================================================
# cell_mix.py : utilization, SLVT share and hold buffers of a level
# ============================================================================
#
# Run as: openroad -no_init -exit -python scripts/cell_mix.py -- LEVEL ODB
#         [--utilization MIN MAX] [--slvt-limit PCT] [--hold-limit PCT]
# LEVEL is tile or top. The top has no planned utilization, so its window
# must be given. Exits non-zero on any miss.

import argparse
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser(prog="cell_mix.py")
parser.add_argument("level", choices=["tile", "top"])
parser.add_argument("odb")
parser.add_argument("--utilization", nargs=2, type=float, metavar=("MIN", "MAX"))
parser.add_argument("--slvt-limit", type=float, default=32.0)
parser.add_argument("--hold-limit", type=float, default=8.0)
args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

UTILIZATION_WINDOW = {"tile": (45.0, 65.0)}
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
SLVT_TAG = "_ASAP7_75t_SL"

# repair_timing -hold names its buffers hold<N>, inside the module of the
# endpoint in a hierarchical netlist, and flow/tile/eco.tcl names its own
# hold_eco_<N>. Patterns are matched against the last part of the name.
HOLD_GROUPS = [
    ("repair_timing -hold", re.compile(r"^hold\d+$")),
    ("hold ECO", re.compile(r"^hold_eco_\d+$")),
]
DELAY_GROUPS = [
    ("scan link delay", re.compile(r"^scan_link_delay_")),
    ("ring clock delay", re.compile(r"^ring_clock_delay_")),
    ("port clock delay", re.compile(r"^port_clock_delay_")),
]


def fail(text):
    print(f"ERROR: {text}")
    print(f"CELLMIX FAIL {args.level}")
    sys.exit(1)


def flow_setting(name):
    config = (ROOT / "flow" / args.level / "config.mk").read_text()
    found = re.search(r"^export\s+" + name + r"\s*[:?]?=\s*(\S+)", config, re.M)
    return found.group(1) if found else None


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


window = args.utilization or UTILIZATION_WINDOW.get(args.level)
if window is None:
    fail("the top has no planned utilization, give --utilization MIN MAX")

# Database
if not Path(args.odb).is_file():
    fail(f"{args.odb}: no such file")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.odb)
except Exception as error:
    fail(f"{args.odb}: cannot read ({error})")
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{args.odb}: no block")
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

# Instance classes
cells = 0
cell_area = 0.0
physical = 0
slvt = 0
macros = []
group_count = {name: 0 for name, _ in HOLD_GROUPS + DELAY_GROUPS}
group_area = {name: 0.0 for name, _ in HOLD_GROUPS + DELAY_GROUPS}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.isFiller() or master.getType().startswith(PHYSICAL_TYPES):
        physical += 1
        continue
    area = master.getWidth() * master.getHeight() / dbu / dbu
    cells += 1
    cell_area += area
    if SLVT_TAG in master.getName():
        slvt += 1
    leaf = inst.getName().rsplit("/", 1)[-1]
    for name, pattern in HOLD_GROUPS + DELAY_GROUPS:
        if pattern.match(leaf):
            group_count[name] += 1
            group_area[name] += area

if cells == 0:
    fail(f"{args.odb}: no standard cell")

# Area that standard cells may use
core_area = core.dx() * core.dy() / dbu / dbu
if args.level == "top":
    halo_x = flow_setting("MACRO_ROWS_HALO_X")
    halo_y = flow_setting("MACRO_ROWS_HALO_Y")
    if halo_x is None or halo_y is None:
        fail("MACRO_ROWS_HALO_X or MACRO_ROWS_HALO_Y missing in flow/top/config.mk")
    grow_x = round(float(halo_x) * dbu)
    grow_y = round(float(halo_y) * dbu)
    keepouts = []
    for inst in macros:
        box = inst.getBBox()
        keepouts.append((max(box.xMin() - grow_x, core.xMin()), max(box.yMin() - grow_y, core.yMin()),
                         min(box.xMax() + grow_x, core.xMax()), min(box.yMax() + grow_y, core.yMax())))
    keepout_area = union_area(keepouts) / dbu / dbu
    base_area = core_area - keepout_area
    base_text = f"core less {len(macros)} macros grown by {halo_x} x {halo_y} um halos ({keepout_area:.1f} um2)"
else:
    base_area = core_area
    base_text = "core"
row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / dbu / dbu

utilization = 100.0 * cell_area / base_area
slvt_share = 100.0 * slvt / cells
hold_area = sum(group_area[name] for name, _ in HOLD_GROUPS)
hold_share = 100.0 * hold_area / cell_area

# Figures
print(f"database      {args.odb} ({args.level})")
print(f"instances     {cells} standard cells, {len(macros)} macros, {physical} physical-only cells not counted")
print(f"cell area     {cell_area:.1f} um2")
print(f"core area     {core_area:.1f} um2, rows {row_area:.1f} um2")
print(f"base area     {base_area:.1f} um2: {base_text}")
print(f"utilization   {utilization:.1f}% of base area, window {window[0]:g} to {window[1]:g}%")
print(f"SLVT          {slvt} instances, {slvt_share:.1f}%, limit {args.slvt_limit:g}%")
for name, _ in HOLD_GROUPS + DELAY_GROUPS:
    share = 100.0 * group_area[name] / cell_area
    print(f"{name:<20s} {group_count[name]:6d} cells {group_area[name]:9.1f} um2 {share:5.2f}% of cell area")
print(f"hold buffers  {hold_area:.1f} um2, {hold_share:.2f}% of cell area, limit {args.hold_limit:g}%")

misses = []
if not window[0] <= utilization <= window[1]:
    misses.append("utilization")
if slvt_share > args.slvt_limit:
    misses.append("SLVT")
if hold_share >= args.hold_limit:
    misses.append("hold")
print(f"CELLMIX {'FAIL' if misses else 'PASS'} {args.level}" + (": " + ", ".join(misses) if misses else ""))
sys.exit(1 if misses else 0)
