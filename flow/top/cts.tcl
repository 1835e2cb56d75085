# ============================================================================
# cts.tcl : top clock tree report and repair after the tree
# ============================================================================

source $::env(COMMON_DIR)/clock_report.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tile clock pins
# The tiles' own trees are inside their timing views, so the flat arrival at
# a tile register is the pin arrival here plus the view's clock latency.
proc report_tile_pins {label} {
  foreach pin [get_pins u_tile*/clk] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrival clk slow]} {
      puts [format "clocks %-14s tile pin %-14s %6.1f ps" $label [get_full_name $pin] \
        [expr {[dict get $arrival clk slow] * 1e12}]]
    }
  }
}

report_clock_summary "tree" {slow fast}
report_tile_pins "tree"

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------
# Port budgets are taken from the mean arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

if {$::env(TOP_REPAIR_HOLD)} {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_summary "repaired" {slow fast}
report_tile_pins "repaired"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
