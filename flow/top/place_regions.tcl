# ============================================================================
# place_regions.tcl : spine regions for the top's units
# ============================================================================

source $::env(TOP_FLOW_DIR)/floorplan_geometry.tcl
source $::env(TOP_FLOW_DIR)/port_buffers.tcl

set block [ord::get_db_block]

# Spine rows between the two tile rows
set spine_low  $floorplan::spine_top
set spine_high $floorplan::spine_bottom
foreach row [$block getRows] {
  set bottom [lindex [$row getOrigin] 1]
  set top    [expr {$bottom + [[$row getSite] getHeight]}]
  if {$bottom >= $floorplan::spine_bottom && $top <= $floorplan::spine_top} {
    set spine_low  [expr {min($spine_low, $bottom)}]
    set spine_high [expr {max($spine_high, $top)}]
  }
}

# ----------------------------------------------------------------------------
# Units along the spine, west to east
# ----------------------------------------------------------------------------

# Clock generator, synchronizers, ring node and slot timer sit by the west
# pins, column k holds the report receivers and grant formatters of IMs k and
# k+4, and the module match sits in the middle, between columns 1 and 2.
set units {
  west_units {^u_(clk_gen|rst_sync|ring_node|top_csr|slot_timer|ring_clk_mux)}
  column0    {^gen_module\[[04]\]\.}
  column1    {^gen_module\[[15]\]\.}
  centre     {^u_mod_match/}
  column2    {^gen_module\[[26]\]\.}
  column3    {^gen_module\[[37]\]\.}
}

# Members and cell area of each unit, matched on names without escapes
set members [dict create]
set areas   [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set plain [string map {\\ {}} [$inst getName]]
  dict for {name pattern} $units {
    if {[regexp $pattern $plain]} {
      dict lappend members $name $inst
      dict incr areas $name [expr {[$master getWidth] * [$master getHeight] / 1000}]
      break
    }
  }
}
set total 0
dict for {name pattern} $units {
  if {![dict exists $members $name]} {
    utl::error FLW 30 "unit $name matches no instance"
  }
  incr total [dict get $areas $name]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Each unit gets a share of the spine in proportion to its cell area, so the
# spine fills evenly. GPL places a region over its bounding box whatever the
# macros inside, so every region is one box within the spine rows.
set x      [$floorplan::core xMin]
set length [expr {[$floorplan::core xMax] - $x}]
dict for {name pattern} $units {
  set width [expr {int(double($length) * [dict get $areas $name] / $total)}]
  set x1 [expr {[floorplan::snap [expr {$x + $width}] $floorplan::row_x $floorplan::site_width]}]
  if {$name eq "column3"} {
    set x1 [$floorplan::core xMax]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x $spine_low $x1 $spine_high
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  utl::info FLW 31 [format "region %-10s %5d instances %7.1f um2  x %7.2f to %7.2f um" $name \
    [llength [dict get $members $name]] [expr {[dict get $areas $name] / 1000.0}] \
    [floorplan::microns $x] [floorplan::microns $x1]]
  set x $x1
}

# Port buffers named at the top level join the unit of the logic that they
# drive or that drives them, else the unit whose share of the spine holds
# their place (scan_en, test_mode and the like)
proc unit_of_neighbours {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        return $group
      }
    }
  }
  return NULL
}

set by_logic 0
set by_place 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![string match *u_port_buf_* [$inst getName]]
      || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set group [unit_of_neighbours $inst]
  if {$group ne "NULL"} {
    $group addInst $inst
    incr by_logic
    continue
  }
  set x [lindex [$inst getLocation] 0]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      [lindex [$region getGroups] 0] addInst $inst
      incr by_place
      break
    }
  }
  if {[$inst getGroup] eq "NULL"} {
    utl::error FLW 32 "port buffer [$inst getName] at x [floorplan::microns $x] lies in no unit's share"
  }
}
utl::info FLW 33 "port buffers named at the top: $by_logic joined the unit of their logic, $by_place the unit of their place"
