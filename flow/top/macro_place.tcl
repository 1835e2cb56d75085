# ============================================================================
# macro_place.tcl : tiles in two rows about the spine
# ============================================================================

source $::env(TOP_FLOW_DIR)/floorplan_geometry.tcl

set tiles [lsort -dictionary [get_cells -filter "ref_name == msched_tile" *]]
if {[llength $tiles] != 8} {
  utl::error FLW 1 "expected 8 msched_tile instances, found [llength $tiles]"
}

# South row R0 and north row MX, so that every pin edge faces the spine
foreach tile $tiles {
  set name [get_full_name $tile]
  if {![regexp {^u_tile([0-7])$} $name -> index]} {
    utl::error FLW 2 "unexpected tile instance $name"
  }
  lassign [floorplan::tile_box $index] x0 y0 x1 y1 orient
  place_macro -macro_name $name -location [list [floorplan::microns $x0] [floorplan::microns $y0]] \
    -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  utl::info FLW 3 "$name at ([floorplan::microns $x0], [floorplan::microns $y0]) $orient"
}

utl::info FLW 4 "channel [floorplan::microns [expr {[floorplan::column_x 1] - [floorplan::column_x 0] - $floorplan::tile_width}]] um,\
 spine [floorplan::microns [expr {$floorplan::spine_top - $floorplan::spine_bottom}]] um"
