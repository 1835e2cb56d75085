# ============================================================================
# route.mk : top settings read after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Tree buffers keep off the tiles (DPL-0036 on 149 tree buffers placed over
# the tiles without -obstruction_aware). Run 014's sign-off found a clock
# slew of 83 ps at TT (limit 60) on six module match registers, whose leaf
# cluster spanned 43 by 21 um behind one BUFx8; clusters are kept within
# 25 um (40 before).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -obstruction_aware \
                  -apply_ndr none -root_buf BUFx12_ASAP7_75t_L \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 25

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Run 012 left 172 overflowing edges in the module match after ten overflow
# iterations, and each incremental reroute after repair then spent its own
# iterations on them. The router stops as soon as no overflow is left.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_route.tcl

# Repair after global routing is the project's own (grt_repair.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/grt_repair.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
