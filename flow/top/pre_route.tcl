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

# Tile rim blockages
# The tile abstract obstructs M1 to M6 over its outline less a rim of 0.78 to
# 1.11 um on the sides. Run 020's detailed router laid the south report
# crossings on M4 along the die edge and then up to 135.7 um of M3 in these
# rims (rpt_data[305] at x 150.273 um, u_tile2 from 149.760 um), and the port
# buffers at their ends read up to 0.4535 ns of slew at SS (183 pins over
# 0.32 ns). Each rim without a tile pin is blocked here on M2 to M6, so that a
# wire over a tile keeps to M7. The rim along the spine, which holds the
# tile's M5 pins, stays open. The rims are the tile outline less the blockage
# box read above, both in tile coordinates.
set rim_layers {}
foreach name {M2 M3 M4 M5 M6} {
  set rim_layer [[ord::get_db_tech] findLayer $name]
  if {$rim_layer eq "NULL"} {
    utl::error FLW 54 "no layer $name for the tile rim blockages"
  }
  lappend rim_layers $rim_layer
}
# Pins count within this distance of a rim (0.2 um)
set pin_clearance [expr {round(0.2 * $dbu)}]
set rim_strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set width  [$master getWidth]
  set height [$master getHeight]
  set bx0 [expr {round($x0 * $dbu)}]
  set by0 [expr {round($y0 * $dbu)}]
  set bx1 [expr {round($x1 * $dbu)}]
  set by1 [expr {round($y1 * $dbu)}]
  set strips [dict create \
    west  [list 0 0 $bx0 $height] \
    east  [list $bx1 0 $width $height] \
    south [list 0 0 $width $by0] \
    north [list 0 $by1 $width $height]]
  # Signal pin shapes of the master, in tile coordinates. The supply straps
  # on M6 end at the blockage box's edge, under the M6 blockage.
  set pin_boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend pin_boxes [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
  }
  set box [$inst getBBox]
  set kept {}
  dict for {side strip} $strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx1 <= $sx0 || $sy1 <= $sy0} {
      continue
    }
    set pins 0
    foreach pin $pin_boxes {
      lassign $pin px0 py0 px1 py1
      if {$px1 > $sx0 - $pin_clearance && $px0 < $sx1 + $pin_clearance &&
          $py1 > $sy0 - $pin_clearance && $py0 < $sy1 + $pin_clearance} {
        incr pins
      }
    }
    if {$pins} {
      lappend kept "$side ($pins pin shapes)"
      continue
    }
    set left  [expr {[$box xMin] + $sx0}]
    set right [expr {[$box xMin] + $sx1}]
    if {[$inst getOrient] eq "R0"} {
      set bottom [expr {[$box yMin] + $sy0}]
      set top    [expr {[$box yMin] + $sy1}]
    } else {
      set bottom [expr {[$box yMax] - $sy1}]
      set top    [expr {[$box yMax] - $sy0}]
    }
    foreach rim_layer $rim_layers {
      odb::dbObstruction_create $block $rim_layer $left $bottom $right $top
    }
    incr rim_strips
  }
  utl::info FLW 55 "[$inst getName]: rims with signal pins left open: [expr {[llength $kept] ? [join $kept {, }] : {none}}]"
}
if {$rim_strips != 3 * $tiles} {
  utl::error FLW 56 "$rim_strips tile rims blocked, expected three a tile ($tiles tiles)"
}
utl::info FLW 57 "$rim_strips tile rims blocked on M2 to M6"

# Vertical keep-outs beside the tiles
# With the rims blocked, run 021's global route took 371 of the 1,568 report
# and grant crossings up the channels between the tile columns on M3 instead
# (rpt_data[310]: 134.5 um of M3 at x 148.8 um, beside u_tile2), since a
# channel's three vertical layers read less congested than M7 over a tile.
# Outside the spine no cell has a signal pin, so the channels and the strips
# at the die's west and east edges, from the die's edge to the spine, lose
# their vertical layers M3 and M5: every vertical wire there then runs on
# M7. Their rows hold only tap and end cells, and a cell with signal pins
# there stops the flow here (the ECO checks its own cells again). The horizontal layers stay, for the
# jogs along the die's south and north edges below the tiles.
set vertical_layers [lmap name {M3 M5} {[ord::get_db_tech] findLayer $name}]
set die [$block getDieArea]
set rows_of_tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows_of_tiles [$inst getOrient] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keep_outs 0
set keep_out_boxes {}
dict for {orient boxes} $rows_of_tiles {
  set boxes [lsort -integer -index 0 $boxes]
  if {$orient eq "R0"} {
    set bottom [$die yMin]
    set top    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 3}]]
  } else {
    set bottom [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 1}]]
    set top    [$die yMax]
  }
  set left [$die xMin]
  foreach box [concat $boxes [list [list [$die xMax] 0 [$die xMax] 0]]] {
    set right [lindex $box 0]
    if {$right > $left} {
      foreach vertical_layer $vertical_layers {
        odb::dbObstruction_create $block $vertical_layer $left $bottom $right $top
      }
      lappend keep_out_boxes [list $left $bottom $right $top]
      incr keep_outs
    }
    set left [lindex $box 2]
  }
}
if {$keep_outs != 10} {
  utl::error FLW 58 "$keep_outs keep-outs beside the tiles, expected five a tile row"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    continue
  }
  set box [$inst getBBox]
  foreach area $keep_out_boxes {
    lassign $area ax0 ay0 ax1 ay1
    if {[$box xMax] > $ax0 && [$box xMin] < $ax1 && [$box yMax] > $ay0 && [$box yMin] < $ay1} {
      utl::error FLW 59 "[$inst getName] stands in a keep-out beside the tiles"
    }
  }
}
utl::info FLW 60 "$keep_outs keep-outs beside the tiles without M3 and M5"

source $::env(FASTROUTE_TCL)
