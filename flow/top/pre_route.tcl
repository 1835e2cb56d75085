# ============================================================================
# pre_route.tcl : tile tracks, tile blockages and routing layers
# ============================================================================

source $::env(TOP_FLOW_DIR)/tile_tracks.tcl

# Tile M6 blockages
# The top's copy of the tile abstract has no M6 obstruction
# (tile_route_view.py), so each tile gets it back as a blockage of the block
# here, after the grid and the track moves. Both routers honour it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set file  [open $::env(TILE_ROUTE_BLOCKAGE)]
lassign [split [string trim [read $file]]] layer_name x0 y0 x1 y1
close $file
set layer [[ord::get_db_tech] findLayer $layer_name]
if {$layer eq "NULL" || $y1 eq ""} {
  utl::error FLW 51 "unreadable tile blockage in $::env(TILE_ROUTE_BLOCKAGE)"
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
set tiles 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left  [expr {[$box xMin] + round($x0 * $dbu)}]
  set right [expr {[$box xMin] + round($x1 * $dbu)}]
  switch [$inst getOrient] {
    R0 {
      set bottom [expr {[$box yMin] + round($y0 * $dbu)}]
      set top    [expr {[$box yMin] + round($y1 * $dbu)}]
    }
    MX {
      set bottom [expr {[$box yMax] - round($y1 * $dbu)}]
      set top    [expr {[$box yMax] - round($y0 * $dbu)}]
    }
    default {
      utl::error FLW 52 "[$inst getName] has orientation [$inst getOrient]"
    }
  }
  odb::dbObstruction_create $block $layer $left $bottom $right $top
  incr tiles
}
utl::info FLW 53 "$layer_name blockages over $tiles tiles"

source $::env(FASTROUTE_TCL)
