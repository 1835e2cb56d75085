# ============================================================================
# pre_route.tcl : tile tracks and routing layers before global routing
# ============================================================================

source $::env(TOP_FLOW_DIR)/tile_tracks.tcl

# Floorplans made before the top's own layer settings carry the platform's
source $::env(FASTROUTE_TCL)
