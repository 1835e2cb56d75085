# ============================================================================
# check_floorplan.py : placed level against floorplan, supply and scan targets
# ============================================================================
#
# Run as: openroad -no_init -exit -python scripts/check_floorplan.py -- LEVEL ODB
# LEVEL is tile or top. Exits non-zero on any miss.

import re
import sys
import tomllib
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

# Supply nets
# VDD and VSS come from the platform grid at the tile, with pins on M6, and
# from flow/top/pdn.tcl at the top, where the bump mesh carries them on M9.
SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_PIN_LAYER = {"tile": "M6", "top": "M9"}
GRID_LAYERS = {
    "tile": ["M1", "M2", "M5", "M6"],
    "top":  ["M1", "M2", "M7", "M8", "M9"],
}
BUMPS = ROOT / "signoff" / "msched_top.bumps.toml"


def touches(box, x, y):
    return box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()


def overlaps(first, second):
    return (first.xMin() <= second.xMax() and second.xMin() <= first.xMax()
            and first.yMin() <= second.yMax() and second.yMin() <= first.yMax())


def grid_shapes(net):
    shapes = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getWireShapeType() not in ("STRIPE", "FOLLOWPIN"):
                continue
            shapes.setdefault(box.getTechLayer().getName(), []).append(box)
    return shapes


pin_layer = SUPPLY_PIN_LAYER[level]
feed_points = {}
if level == "top":
    feed_points = tomllib.loads(BUMPS.read_text())["power"]["sources"]

for net_name, sig_type in SUPPLY_NETS.items():
    net = block.findNet(net_name)
    if net is None:
        check(False, f"supply net {net_name} present")
        continue
    check(net.getSigType() == sig_type and net.isSpecial(),
          f"{net_name} is a special {net.getSigType()} net, wanted special {sig_type}")

    # Grid layers
    shapes = grid_shapes(net)
    missing = [layer for layer in GRID_LAYERS[level] if not shapes.get(layer)]
    check(not missing, f"{net_name} grid on {', '.join(GRID_LAYERS[level])}"
          + (f", none on {', '.join(missing)}" if missing else ""))

    # Block pin on the grid
    pin_boxes = []
    for bterm in net.getBTerms():
        if bterm.getSigType() != sig_type:
            check(False, f"{net_name} block pin {bterm.getName()} is {bterm.getSigType()}, wanted {sig_type}")
        for bpin in bterm.getBPins():
            pin_boxes.extend(bpin.getBoxes())
    off_layer = [box for box in pin_boxes if box.getTechLayer().getName() != pin_layer]
    off_grid = [box for box in pin_boxes
                if not any(overlaps(box, strap) for strap in shapes.get(pin_layer, []))]
    check(pin_boxes and not off_layer and not off_grid,
          f"{net_name} block pin: {len(pin_boxes)} shapes on {pin_layer} straps, "
          f"{len(off_layer)} on other layers, {len(off_grid)} off the straps")

    # Bump feed points on the net's own M9 straps
    if level == "top":
        points = feed_points.get(net_name, [])
        for layer, x, y in points:
            point = (round(x * dbu), round(y * dbu))
            if not any(touches(strap, *point) for strap in shapes.get(layer, [])):
                check(False, f"{net_name} feed point ({x:.3f}, {y:.3f}) on {layer} off its straps")
        check(len(points) > 0, f"{net_name} {len(points)} bump feed points in {BUMPS.name}")

    # Loads of the net
    wrong_kind = [f"{term.getInst().getName()}/{term.getMTerm().getName()}"
                  for term in net.getITerms() if term.getMTerm().getSigType() != sig_type]
    for name in wrong_kind:
        check(False, f"{name} on {net_name} is not a {sig_type} pin")
    check(len(net.getITerms()) > 0, f"{net_name} feeds {len(net.getITerms())} instance pins")

# Supply nets that the grid does not make are left floating
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") and net.getName() not in SUPPLY_NETS:
        check(False, f"{net.getName()} is a {net.getSigType()} net outside the grid")

# Power and ground pins of every instance
supply_pins = 0
connected = 0
blocks = 0
insts = block.getInsts()
for inst in insts:
    if inst.getMaster().isBlock():
        blocks += 1
    for term in inst.getITerms():
        sig_type = term.getMTerm().getSigType()
        if sig_type not in ("POWER", "GROUND"):
            continue
        supply_pins += 1
        net = term.getNet()
        name = f"{inst.getName()}/{term.getMTerm().getName()} ({inst.getMaster().getName()})"
        if net is None:
            check(False, f"{name} {sig_type} pin unconnected")
        elif net.getSigType() != sig_type or not net.isSpecial():
            check(False, f"{name} {sig_type} pin on {net.getName()}, a {net.getSigType()} net"
                  + ("" if net.isSpecial() else " not special"))
        else:
            connected += 1
check(supply_pins > 0 and connected == supply_pins,
      f"{connected} of {supply_pins} power and ground pins of {len(insts)} instances "
      f"({blocks} blocks) on special supply nets of their kind")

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
