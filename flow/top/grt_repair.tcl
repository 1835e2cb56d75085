# ============================================================================
# grt_repair.tcl : repair on global-route parasitics, budgets re-read
# ============================================================================

# The flow's own repair after global routing keeps the port budgets that were
# written after the tree (4_cts.sdc), while the routed tree reaches the port
# registers about 40 ps later. Its hold repair then chased 605 port endpoints
# at one buffer and one legalization a minute. Here the constraints are read
# again on global-route parasitics, and hold is left to the ECO on the
# extracted database.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(TOP_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and capacitance
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Setup
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
