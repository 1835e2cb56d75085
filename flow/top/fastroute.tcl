# ============================================================================
# fastroute.tcl : top global routing layers and adjustments
# ============================================================================

# M7 crosses the tiles, whose M6 obstruction is a blockage of the block
# (pre_route.tcl). Region adjustments are not used, because a region that
# covers an edge of zero capacity wraps it round to 65,524 tracks (GRT-0114).
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
