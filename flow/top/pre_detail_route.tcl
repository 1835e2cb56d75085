# ============================================================================
# pre_detail_route.tcl : signal layers for the detailed router
# ============================================================================

# The global router was given M8 without capacity (fastroute.tcl). The
# detailed router takes its layers from the database, so signals are held to
# M2 to M7 again here.
set_routing_layers -signal M2-M7 -clock M2-M7
