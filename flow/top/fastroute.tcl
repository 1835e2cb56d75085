# ============================================================================
# fastroute.tcl : top global routing layers and adjustments
# ============================================================================

source $::env(TOP_FLOW_DIR)/floorplan_geometry.tcl

set die_x [floorplan::microns [$floorplan::die xMax]]
set die_y [floorplan::microns [$floorplan::die yMax]]

# With M7 as its top layer, the global router gave M7 no capacity over the
# tiles, and the report and grant streams were routed on M3 through the
# tiles' obstructions. With M8 as the top layer, M7 over the tiles is used.
# M8 carries power only, so it gets no capacity anywhere.
set_routing_layers -signal M2-M8 -clock M2-M8
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M8 1.0
set_global_routing_region_adjustment [list 0 0 $die_x $die_y] -layer M8 -adjustment 1.0

# Over the tiles M7 carries only the streams' straight wires, with no pins
# or vias to make room for, so it keeps its full capacity there. The spine
# gets the usual reduction.
set_global_routing_layer_adjustment M7 0.0
set_global_routing_region_adjustment \
  [list 0 [floorplan::microns $floorplan::spine_bottom] $die_x [floorplan::microns $floorplan::spine_top]] \
  -layer M7 -adjustment 0.25
