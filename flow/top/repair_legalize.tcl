# ============================================================================
# repair_legalize.tcl : legalization reach for repair and clock tree steps
# ============================================================================

# The stock repair and clock tree steps legalize without DETAIL_PLACEMENT_ARGS.
# Their new buffers sit on wires across the tiles or in a full spine, so the
# default reach of 27 um fails (DPL-0036), and the placement stage's reach is
# passed on here under a name that the flow keeps in every stage.
#
# Cells over a tile or its halo, and in the channels, are first moved
# straight toward the spine, to the first row past the tile's halo. The
# legalizer otherwise searches the whole reach around each of them, and cells
# left in a channel are joined to the spine by wires that cross the tiles
# where only M7 is free.
proc move_off_tiles {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set halo  [expr {int(2.5 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] \
                          [expr {[$inst getOrient] eq "R0" ? "north" : "south"}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width  [$master getWidth]
    set height [$master getHeight]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 spine
      if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} {
        continue
      }
      $inst setLocation $x [expr {$spine eq "north" ? $y1 : $y0 - $height}]
      incr moved
      break
    }
  }
  utl::info FLW 40 "$moved cells moved off the tiles before legalization"
}

if {[info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    move_off_tiles
    stock_detailed_placement {*}$::env(TOP_LEGALIZE_ARGS) {*}$args

    # Buffers of the placement's resize step have no supply until the
    # clock tree step's global_connect otherwise (323 on run 017's placement)
    global_connect
  }
}
