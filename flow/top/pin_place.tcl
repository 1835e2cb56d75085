# ============================================================================
# pin_place.tcl : top pins by edge, column and bus index
# ============================================================================

source $::env(TOP_FLOW_DIR)/floorplan_geometry.tcl
source $::env(TOP_FLOW_DIR)/pin_procs.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Report and grant streams
# ----------------------------------------------------------------------------

# IM k in the west half of column k and IM k+4 in the east half, on M7 so that
# the streams cross the tiles to the spine
# A crossing's pin stays 0.5 um clear of the M7 supply straps. On run 028's
# routed top the crossings whose pins stood under a strap or within 0.5 um of
# one ran 4.4 and 3.0 um of horizontal wire on average against 0.6 um for
# those 2 um or more away, as the router moved them to free M7 tracks, and
# the two that missed the crossing slew limit had jogged 8.5 um each way.
set margin [expr {int(1.0 * $floorplan::dbu)}]
set half [expr {$floorplan::tile_width / 2}]
set straps [floorplan::m7_strap_spans 0.5]
for {set column 0} {$column < 4} {incr column} {
  set x [floorplan::column_x $column]
  foreach im [list $column [expr {$column + 4}]] low [list [expr {$x + $margin}] [expr {$x + $half + $margin}]] {
    set high [expr {$low + $half - 2 * $margin}]
    spread_pins [module_pins rpt $im 128] M7 south $low $high -even $straps
    spread_pins [module_pins gnt $im 64]  M7 north $low $high -even $straps
  }
}

# ----------------------------------------------------------------------------
# Clocks, resets, ring and test
# ----------------------------------------------------------------------------

# West edge, over the spine
set west {}
foreach pattern {ring_in_* ring_out_* ring_rst_n ring_clk clk rst_n test_mode scan_en scan_clk0_out scan_in*} {
  set ports {}
  foreach port [get_ports $pattern] {
    lappend ports [list [bit_index [get_full_name $port]] [get_full_name $port]]
  }
  foreach entry [lsort -integer -index 0 $ports] {
    lappend west [lindex $entry 1]
  }
}
spread_pins $west M6 west [expr {$floorplan::spine_bottom + $margin}] [expr {$floorplan::spine_top - $margin}]

# East edge, over the spine
set east {}
foreach port [get_ports scan_out*] {
  lappend east [list [bit_index [get_full_name $port]] [get_full_name $port]]
}
set east [lmap entry [lsort -integer -index 0 $east] {lindex $entry 1}]
lappend east scan_clk3_out
spread_pins $east M6 east [expr {$floorplan::spine_bottom + $margin}] [expr {$floorplan::spine_top - $margin}]

# Every port must have been placed by now
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] == "NONE"} {
    utl::error FLW 11 "port [$bterm getName] has no place"
  }
}
