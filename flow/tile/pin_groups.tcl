# ============================================================================
# pin_groups.tcl : tile pins grouped by function on the north edge
# ============================================================================

# Groups run west to east, each over a share of the edge in proportion to its
# pin count. The clocks sit near the middle of the edge.
proc place_pin_groups {} {
  set groups {
    weights {wld_* slot_start}
    clocks  {clk ring_clk srst_n ring_srst_n}
    results {pm_*}
    ring    {ring_in_* ring_out_*}
    test    {test_mode scan_en scan_in* scan_out*}
  }

  set block [ord::get_db_block]

  # Ports by name pattern
  set members [dict create]
  set total 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set found {}
    dict for {group patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend found $group
          break
        }
      }
    }
    if {[llength $found] != 1} {
      error "place_pin_groups: port $name matches [llength $found] groups"
    }
    dict lappend members [lindex $found 0] $name
    incr total
  }

  # Edge shares
  set die   [$block getDieArea]
  set left  [ord::dbu_to_microns [$die xMin]]
  set width [ord::dbu_to_microns [$die dx]]
  set done  0
  dict for {group patterns} $groups {
    if {![dict exists $members $group]} {
      error "place_pin_groups: group $group has no ports"
    }
    set names [dict get $members $group]
    set start [expr {$left + $width * $done / $total}]
    incr done [llength $names]
    set end   [expr {$left + $width * $done / $total}]
    puts [format "pin group %-8s %4d pins  %7.2f to %7.2f um" $group [llength $names] $start $end]
    set_io_pin_constraint -region [format "top:%.3f-%.3f" $start $end] -pin_names $names
    set_io_pin_constraint -group -pin_names $names
  }
}

place_pin_groups
