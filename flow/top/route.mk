# ============================================================================
# route.mk : top settings read after placement
# ============================================================================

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
