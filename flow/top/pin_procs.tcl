# ============================================================================
# pin_procs.tcl : procedures that place the top's pins on the die edges
# ============================================================================
# Sourced by pin_place.tcl; tests/checks/spread_pins_option.tcl sources it
# alone to see an unknown option rejected.

# Bit index of a port name, or 0 for a scalar
proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# Routing track grid of a layer across an edge: {origin pitch}
proc edge_tracks {layer_object edge} {
  set grid [[ord::get_db_block] findTrackGrid $layer_object]
  if {$edge in {south north}} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  list $origin $pitch
}

# One pin on an edge, centred at offset along it (database units). The deck
# bars M6 and M7 widths that are an even multiple of the minimum (M6.W.3,
# M7.W.3), which the earlier 2x pins broke, so pins take the minimum width.
proc place_edge_pin {name layer_object edge offset} {
  set dbu   $floorplan::dbu
  set width [$layer_object getWidth]
  set depth [expr {$width * 16}]
  switch $edge {
    south { set location [list $offset [$floorplan::die yMin]] ; set size [list $width $depth] }
    north { set location [list $offset [$floorplan::die yMax]] ; set size [list $width $depth] }
    west  { set location [list [$floorplan::die xMin] $offset] ; set size [list $depth $width] }
    east  { set location [list [$floorplan::die xMax] $offset] ; set size [list $depth $width] }
  }
  place_pin -pin_name $name -layer [$layer_object getName] -force_to_die_boundary \
    -location [lmap value $location {expr {double($value) / $dbu}}] \
    -pin_size [lmap value $size {expr {double($value) / $dbu}}]
}

# Pins between two coordinates, each centred on a routing track.
# By default they stand a whole number of tracks apart, centred in the span.
# With -even each takes the track nearest its even share of the whole span:
# the whole-track step packed the 130 pins of a report stream at 3 M7 tracks
# (0.192 um) into 25 of the 31.7 um of a half column, and the global route
# then moved crossings sideways to the emptier channels (run 021); with
# -even they stand 3 or 4 tracks apart (0.244 um on average).
# With -even, tracks inside any of the spans {lo hi} in blocked (database
# units) are left out, and the pins share the tracks that remain evenly.
proc spread_pins {names layer edge low high {spacing step} {blocked {}}} {
  if {$spacing ni {step -even}} {
    utl::error FLW 13 "spread_pins: unknown spacing option '$spacing' (step or -even)"
  }
  set layer_object [[[ord::get_db_block] getTech] findLayer $layer]
  lassign [edge_tracks $layer_object $edge] origin pitch
  set count [llength $names]
  if {$spacing eq "-even"} {
    set tracks {}
    set first [expr {int(ceil(double($low - $origin) / $pitch))}]
    for {set track [expr {$origin + $first * $pitch}]} {$track <= $high} {incr track $pitch} {
      set free 1
      foreach span $blocked {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend tracks $track
      }
    }
    set share [expr {double([llength $tracks]) / $count}]
    if {$share < 2} {
      utl::error FLW 12 "$count pins do not fit on the $edge edge at two tracks apart"
    }
    set index 0
    foreach name $names {
      place_edge_pin $name $layer_object $edge [lindex $tracks [expr {int(($index + 0.5) * $share)}]]
      incr index
    }
    return
  }
  set step [expr {max(1, int(floor(double($high - $low) / $count / $pitch))) * $pitch}]
  set start [expr {($low + $high - ($count - 1) * $step) / 2}]
  set start [expr {$origin + int(round(double($start - $origin) / $pitch)) * $pitch}]
  foreach name $names {
    place_edge_pin $name $layer_object $edge $start
    set start [expr {$start + $step}]
  }
  if {$start - $step > $high} {
    utl::error FLW 10 "[llength $names] pins do not fit on the $edge edge"
  }
}

# Pins of input module im on a streaming bus: valid, sof, then data by index
proc module_pins {prefix im data_width} {
  set names [list ${prefix}_valid\[$im\] ${prefix}_sof\[$im\]]
  set data {}
  foreach port [get_ports ${prefix}_data*] {
    set index [bit_index [get_full_name $port]]
    if {$index / $data_width == $im} {
      lappend data [list $index [get_full_name $port]]
    }
  }
  foreach entry [lsort -integer -index 0 $data] {
    lappend names [lindex $entry 1]
  }
  return $names
}
