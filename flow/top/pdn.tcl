# ============================================================================
# pdn.tcl : top supply grid from cell rails to the bump mesh
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

# VDD and VSS bumps alternate in a 40 um checkerboard centred on the die.
# Each bump sits between a VDD and a VSS strap of both mesh layers, 4 um apart.
set bump_pitch   40.0
set pair_spacing 4.0
set mesh_width   1.6
set die_width    [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height   [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set pad_size     16.0
set bump_columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set bump_rows    [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set bump_x0      [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0      [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# Mesh pairs every half bump pitch, VDD first, so one pair runs under each bump
set core_x0     [expr {double([$core xMin]) / $dbu}]
set core_y0     [expr {double([$core yMin]) / $dbu}]
set mesh_pitch  [expr {$bump_pitch / 2}]
set mesh_gap    [expr {$pair_spacing - $mesh_width}]

# pdngen takes the offset of the first strap's centre from the core edge
set m9_offset   [expr {fmod($bump_x0 - $pair_spacing / 2 - $core_x0, $mesh_pitch)}]
set m8_offset   [expr {fmod($bump_y0 - $pair_spacing / 2 - $core_y0, $mesh_pitch)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# Cell rails in the spine, the channels and the edge strips
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps run over the tiles as well and pick up their M6 supply straps.
# Their geometry is floorplan_geometry.tcl's, which pin_place.tcl keeps the
# crossing pins clear of.
source $::env(TOP_FLOW_DIR)/floorplan_geometry.tcl
add_pdn_stripe -grid core -layer M7 -width $floorplan::m7_strap_width -spacing $floorplan::m7_strap_spacing \
  -pitch $floorplan::m7_strap_pitch -offset $floorplan::m7_strap_offset -starts_with POWER

# Bump mesh, power only
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -offset $m8_offset -starts_with POWER
# The grid generator ends each M9 strap at its last M8 strap, short of the
# south VDD and north VSS bumps' feed points, so M9 is carried to the die edge
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER -extend_to_boundary

# V6 cuts at the default pitch break the deck's spacing and the M8 to M9
# arrays break the wide-metal cut rule, so both connections get a cut pitch.
# The rail to strap stacks stand at every rail under every M7 strap. At the
# strap's full width their M3 pads closed about 13 M3 tracks under each strap
# every 0.54 um, and the detailed router's shorts gathered there; two cuts a
# layer leave the pads 0.11 um wide. The stack already has one V5 cut.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -macro -cells msched_tile -name tiles -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# Four points on the bump's own M9 strap, within the 16 um pad, for each bump
set sources [open $::env(RESULTS_DIR)/bump_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} parity {0 1} side {-1 1} {
  set points {}
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set x [expr {$bump_x0 + $column * $bump_pitch + $side * $pair_spacing / 2}]
      set y [expr {$bump_y0 + $row * $bump_pitch}]
      foreach offset {-6 -2 2 6} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
utl::info FLW 20 "bump array $bump_columns x $bump_rows from ($bump_x0, $bump_y0) um, feed points in bump_sources.toml"
