# ============================================================================
# tile_tracks.tcl : tiles moved onto the M5 track grid
# ============================================================================

# The tile pitch is not a multiple of the M5 track pitch, so the clk pins of
# three tile columns sat 6 to 18 nm off track and had no access point
# (DRT-0073). Each tile is moved by less than half a pitch so that its clk pin
# is centred on a track. The tile's M6 straps run along the move, so the grid
# vias onto them stay in place.
set block  [ord::get_db_block]
set grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$grid getGridPatternX 0] origin count pitch

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box    [[$inst findITerm clk] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set offset [expr {($centre - $origin) % $pitch}]
  set move   [expr {$offset <= $pitch / 2 ? -$offset : $pitch - $offset}]
  if {$move != 0} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $move}] $y
    $inst setPlacementStatus $status
  }
  utl::info FLW 50 "[$inst getName] moved by $move nm onto the M5 tracks"
}
