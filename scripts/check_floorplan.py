# ============================================================================
# check_floorplan.py : placed level against its floorplan and scan targets
# ============================================================================
#
# Run as: openroad -no_init -exit -python scripts/check_floorplan.py -- LEVEL ODB
# LEVEL is tile or top. Exits non-zero on any miss.

import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
args = [a for a in sys.argv[1:] if a != "--"]
level, odb_path = args[0], args[1]

# Targets
TILE_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 4.0
TILE_ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
CHANNEL_MAX_UM = 10.0
TOP_LAYER = {"tile": "M6", "top": "M7"}
TOP_SIDES = [
    (r"^rpt_", "south"),
    (r"^gnt_", "north"),
    (r"^(clk|ring_clk|rst_n|ring_rst_n|ring_in_|ring_out_|test_mode|scan_en|scan_in|scan_clk0_out)", "west"),
    (r"^(scan_out|scan_clk3_out)", "east"),
]

misses = []


def check(ok, text):
    print(("pass: " if ok else "MISS: ") + text)
    if not ok:
        misses.append(text)


def flow_setting(name):
    config = (ROOT / "flow" / level / "config.mk").read_text()
    found = re.search(r"^export\s+" + name + r"\s*[:?]?=\s*(\S+)", config, re.M)
    return found.group(1) if found else None


db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
die_w = die.dx() / dbu
die_h = die.dy() / dbu

# Outline and utilization
cell_area = 0.0
macro_area = 0.0
flops = 0
scan_flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    elif not master.isFiller() and master.getType() != "CORE_WELLTAP":
        cell_area += area
    name = master.getName()
    # The group clock sequencer is the one register outside the chains
    if re.match(r"^(DFF|SDF)", name) and not re.match(r"^u_clk_gen[./]", inst.getName()):
        flops += 1
        if name.startswith("SDF"):
            scan_flops += 1

core_area = core.dx() * core.dy() / dbu / dbu
print(f"die {die_w:.3f} x {die_h:.3f} um, core {core_area:.1f} um2, cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")

if level == "tile":
    aspect = die_h / die_w
    check(abs(aspect - TILE_ASPECT) <= TILE_ASPECT * ASPECT_TOLERANCE,
          f"outline height:width {aspect:.3f}, target {TILE_ASPECT}")
    utilization = 100.0 * cell_area / core_area
    check(abs(utilization - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1f}%, target {TILE_UTILIZATION}% +/- {UTILIZATION_TOLERANCE}")
else:
    aspect = die_h / die_w
    check(0.9 <= aspect <= 1.1, f"outline height:width {aspect:.3f}, near-square")

# Routing layers of the flow
top_layer = flow_setting("MAX_ROUTING_LAYER")
check(top_layer == TOP_LAYER[level], f"MAX_ROUTING_LAYER {top_layer}, target {TOP_LAYER[level]}")

# Pin sides
def pin_side(bterm):
    box = bterm.getBBox()
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


wrong = []
counted = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    counted += 1
    side = pin_side(bterm)
    name = bterm.getName()
    if level == "tile":
        wanted = "north"
    else:
        wanted = next((s for pattern, s in TOP_SIDES if re.match(pattern, name)), "unplanned")
    if side != wanted:
        wrong.append(f"{name} on {side}, wanted {wanted}")
check(counted > 0 and not wrong, f"{counted} signal pins on their planned edges" + (": " + "; ".join(wrong[:8]) if wrong else ""))

# Supply pins on the top supply layer of the level
supply_layers = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                supply_layers.add(box.getTechLayer().getName())
if level == "tile":
    check(supply_layers == {"M6"}, f"supply pins on {sorted(supply_layers)}, target M6")

# Hardened tiles: rows, orientation and channels
if level == "top":
    tiles = {i.getName(): i for i in block.getInsts() if i.getMaster().isBlock()}
    check(len(tiles) == 8, f"{len(tiles)} hardened tiles placed")
    for k in range(8):
        inst = tiles.get(f"u_tile{k}")
        if inst is None:
            check(False, f"u_tile{k} present")
            continue
        wanted = "R0" if k < 4 else "MX"
        check(inst.getOrient() == wanted and inst.isFixed(), f"u_tile{k} {inst.getOrient()}, fixed, wanted {wanted}")
    for row in (range(0, 4), range(4, 8)):
        boxes = sorted((tiles[f"u_tile{k}"].getBBox() for k in row if f"u_tile{k}" in tiles), key=lambda b: b.xMin())
        for left, right in zip(boxes, boxes[1:]):
            gap = (right.xMin() - left.xMax()) / dbu
            check(0 <= gap <= CHANNEL_MAX_UM, f"channel {gap:.2f} um between tiles of one row")

# Scan
check(flops > 0 and scan_flops == flops, f"{scan_flops} of {flops} flip-flops outside the sequencer are scan flip-flops")
print("note: chains are stitched after placement; chain count and lengths are not judged here")

print(f"floorplan check {level}: {len(misses)} miss(es)")
sys.exit(1 if misses else 0)
