# ============================================================================
# fastroute.tcl : top global routing layers and adjustments
# ============================================================================

# M7 crosses the tiles, whose M6 obstruction is a blockage of the block
# (pre_route.tcl). Region adjustments are not used, because a region that
# covers an edge of zero capacity wraps it round to 65,524 tracks (GRT-0114).
set_routing_layers -signal M2-M7 -clock M2-M7
# M7 carries only the crossings over the tiles (and the grid's straps, which
# the router counts by themselves). At 0.25 its columns over a tile read
# crowded against the channels, and run 021 found report crossings moved
# sideways into a channel and back (11 um of M6 at each end, 330 ps of slew
# at SS); at 0.05 fewer moved (87 against 268 south report nets with over
# 10 um of horizontal guide, together with the even pin spread).
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.05
