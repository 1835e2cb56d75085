# ============================================================================
# floorplan_geometry.tcl : tile columns, rows and spine of the top
# ============================================================================

namespace eval floorplan {
  variable block      [ord::get_db_block]
  variable dbu        [$block getDbUnitsPerMicron]
  variable die        [$block getDieArea]
  variable core       [$block getCoreArea]
  variable row        [lindex [$block getRows] 0]
  variable site_width [[$row getSite] getWidth]
  variable row_height [[$row getSite] getHeight]
  variable row_x      [lindex [$row getOrigin] 0]
  variable row_y      [lindex [$row getOrigin] 1]

  # Tile outline
  variable tile_master [[ord::get_db] findMaster msched_tile]
  variable tile_width  [$tile_master getWidth]
  variable tile_height [$tile_master getHeight]

  # Channel width is what four columns leave across the die
  variable die_width  [expr {[$die xMax] - [$die xMin]}]
  variable die_height [expr {[$die yMax] - [$die yMin]}]
  variable channel    [expr {($die_width - 4 * $tile_width) / 4}]

  # Tile k and k+4 share column k. Origins go down onto the site and row grid,
  # so that no channel grows past the width computed above.
  proc snap {value origin pitch} {
    return [expr {$origin + int(floor(double($value - $origin) / $pitch)) * $pitch}]
  }

  proc column_x {column} {
    variable die
    variable channel
    variable tile_width
    variable row_x
    variable site_width
    set x [expr {[$die xMin] + $channel / 2 + $column * ($tile_width + $channel)}]
    return [snap $x $row_x $site_width]
  }

  # Tile rows on the core's south and north edges
  variable south_y [snap [$core yMin] $row_y $row_height]
  variable north_y [snap [expr {[$core yMax] - $tile_height}] $row_y $row_height]

  # Spine between the facing pin edges of the two rows
  variable spine_bottom [expr {$south_y + $tile_height}]
  variable spine_top    $north_y

  # Lower left corner, upper right corner and orientation of tile index
  proc tile_box {index} {
    variable south_y
    variable north_y
    variable tile_width
    variable tile_height
    set column [expr {$index % 4}]
    set x [column_x $column]
    if {$index < 4} {
      return [list $x $south_y [expr {$x + $tile_width}] [expr {$south_y + $tile_height}] R0]
    }
    return [list $x $north_y [expr {$x + $tile_width}] [expr {$north_y + $tile_height}] MX]
  }

  # M7 supply straps of the core grid (pdn.tcl): a VDD and a VSS strap every
  # pitch, the first VDD strap's centre offset from the core's west edge
  # (pdngen takes the offset to a strap's centre)
  variable m7_strap_width   0.544
  variable m7_strap_spacing 1.616
  variable m7_strap_pitch   10.8
  variable m7_strap_offset  2.0

  # Spans {xmin xmax} of the M7 straps across the core, each widened by
  # margin um on both sides, in database units
  proc m7_strap_spans {margin} {
    variable core
    variable dbu
    variable m7_strap_width
    variable m7_strap_spacing
    variable m7_strap_pitch
    variable m7_strap_offset
    set spans {}
    set x0 [expr {double([$core xMin]) / $dbu + $m7_strap_offset - $m7_strap_width / 2}]
    for {set x $x0} {$x < double([$core xMax]) / $dbu} {set x [expr {$x + $m7_strap_pitch}]} {
      foreach left [list $x [expr {$x + $m7_strap_width + $m7_strap_spacing}]] {
        lappend spans [list [expr {int(round(($left - $margin) * $dbu))}] \
                            [expr {int(round(($left + $m7_strap_width + $margin) * $dbu))}]]
      }
    }
    return $spans
  }

  proc microns {value} {
    variable dbu
    return [format %.3f [expr {double($value) / $dbu}]]
  }
}
