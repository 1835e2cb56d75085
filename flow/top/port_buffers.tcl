# ============================================================================
# port_buffers.tcl : a buffer between each signal port and the logic
# ============================================================================
# The top is built with DONT_BUFFER_PORTS = 1, because the report and grant
# ports on the south and north edges have no rows near them (the tiles sit on
# the core's edges), and the flow's port buffers there were pushed into the
# die corners. Run 014's sign-off found 184 ports with no buffer between port
# and logic (port_buffers), among them clk, which drove the clock sequencer's
# seven registers with no tree cell between (tree). Here every signal port
# gets a buffer of its own before global placement: the west and east ports
# beside their pins, the south and north ports at the spine's edge below or
# above their pins, where their wires across the tiles come down.
#
# Sourced by place_regions.tcl, after floorplan_geometry.tcl.

namespace eval port_buffers {
  variable block [ord::get_db_block]
  variable dbu   [$block getDbUnitsPerMicron]
  variable die   [$block getDieArea]
  variable core  [$block getCoreArea]

  # Clock ports get a strong buffer, as the root of their trees
  variable clock_ports {clk ring_clk}
  variable clock_cell  BUFx12_ASAP7_75t_L
  variable data_cell   BUFx4_ASAP7_75t_L
  # Buffers stand this far inside the core or the spine
  variable inset_um    1.0
}

# Cells other than the port buffers on a net
proc port_buffers::other_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![string match *u_port_buf_* [[$iterm getInst] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc port_buffers::sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Fixes buffers {inst pin_x} on the full-width spine rows nearest the tile
# row of side s or n, each at the free site span nearest its pin
proc port_buffers::fix_beside_pins {side buffers} {
  variable block
  set rows {}
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set top [expr {$y + [[$row getSite] getHeight]}]
    if {[$row getSiteCount] * [[$row getSite] getWidth] < $floorplan::die_width / 2
        || $y < $floorplan::spine_bottom || $top > $floorplan::spine_top} {
      continue
    }
    lappend rows [list $row [expr {$side eq "s" ? $y - $floorplan::spine_bottom : $floorplan::spine_top - $top}]]
  }
  set rows [lmap entry [lrange [lsort -integer -index 1 $rows] 0 5] {lindex $entry 0}]
  if {[llength $rows] < 6} {
    utl::error FLW 96 "fewer than six full spine rows on side $side"
  }

  # Free sites of each row, with the fixed cells (taps) taken out
  set free [dict create]
  foreach row $rows {
    set site  [[$row getSite] getWidth]
    set x0    [lindex [$row getOrigin] 0]
    set y0    [lindex [$row getOrigin] 1]
    set count [$row getSiteCount]
    set sites [lrepeat $count 0]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMax] <= $y0 || [$box yMin] >= $y0 + [[$row getSite] getHeight]} {
        continue
      }
      set first [expr {max(0, ([$box xMin] - $x0) / $site)}]
      set last  [expr {min($count - 1, ([$box xMax] - $x0 - 1) / $site)}]
      for {set index $first} {$index <= $last} {incr index} {
        lset sites $index 1
      }
    }
    dict set free $row $sites
  }

  set moved 0
  set worst 0
  set fixed {}
  foreach entry [lsort -integer -index 1 $buffers] {
    lassign $entry inst pin_x
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
      set site   [[$row getSite] getWidth]
      set x0     [lindex [$row getOrigin] 0]
      set count  [$row getSiteCount]
      set span   [expr {($width + $site - 1) / $site}]
      set sites  [dict get $free $row]
      set target [expr {int(round(double($pin_x - $width / 2 - $x0) / $site))}]
      for {set step 0} {$step < 2000} {incr step} {
        set found -1
        foreach start [list [expr {$target - $step}] [expr {$target + $step}]] {
          if {$start >= 0 && $start + $span <= $count && [lsearch -exact [lrange $sites $start [expr {$start + $span - 1}]] 1] < 0} {
            set found $start
            break
          }
        }
        if {$found >= 0} {
          break
        }
      }
      if {$found < 0} {
        continue
      }
      set cost [expr {abs($found - $target) * $site + [lsearch -exact $rows $row] * [[$row getSite] getHeight]}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row $found $span]
      }
    }
    if {![llength $best]} {
      utl::error FLW 97 "no free sites for [$inst getName] on side $side"
    }
    lassign $best cost row start span
    set sites [dict get $free $row]
    for {set index $start} {$index < $start + $span} {incr index} {
      lset sites $index 1
    }
    dict set free $row $sites
    set x [expr {[lindex [$row getOrigin] 0] + $start * [[$row getSite] getWidth]}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    lappend fixed $inst
    set worst [expr {max($worst, abs($x + $width / 2 - $pin_x))}]
    incr moved
  }

  # The supply goes on before dont_touch, which global_connect honours
  global_connect
  foreach inst $fixed {
    $inst setDoNotTouch 1
  }
  utl::info FLW 98 "side $side: $moved crossing buffers fixed beside their pins, at most [floorplan::microns $worst] um off in x"
}

proc port_buffers::insert {} {
  variable block
  variable dbu
  variable die
  variable core
  variable clock_ports
  variable clock_cell
  variable data_cell
  variable inset_um

  set inset  [expr {int($inset_um * $dbu)}]
  set counts [dict create w 0 e 0 s 0 n 0]
  set ports  {}
  set crossing_buffers [dict create]
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      utl::error FLW 90 "port [$bterm getName] has [llength $pins] pins, expected 1"
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
      set side w
      set x [expr {[$core xMin] + $inset}]
    } elseif {[$box xMax] == [$die xMax]} {
      set side e
      set x [expr {[$core xMax] - 3 * $inset}]
    } elseif {[$box yMin] == [$die yMin]} {
      set side s
      set y [expr {$floorplan::spine_bottom + $inset}]
    } elseif {[$box yMax] == [$die yMax]} {
      set side n
      set y [expr {$floorplan::spine_top - 2 * $inset}]
    } else {
      utl::error FLW 95 "port [$bterm getName] lies on no die edge"
    }
    if {[llength [$net getITerms]] == 0} {
      utl::error FLW 91 "port [$bterm getName] reaches no cell"
    }

    set name  [$bterm getName]
    set cell  [expr {$name in $clock_ports ? $clock_cell : $data_cell}]
    set index [dict get $counts $side]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -location $location \
      -buffer_name u_port_buf_${side}${index}_ -net_name port_net_${side}${index}_
    dict incr counts $side

    # An output's net may also feed cells inside (a group clock into its own
    # mux): the buffer then stands before all of them, and those cells get a
    # buffer of their own, so that the port meets only buffers.
    set net [$bterm getNet]
    set others [other_pins $net]
    if {[llength $others]} {
      insert_buffer -load_pins [lmap iterm $others {sta_pin $iterm}] -buffer_cell $data_cell \
        -location $location -buffer_name u_port_buf_${side}${index}_inner_ \
        -net_name port_net_${side}${index}_inner_
    }
    lappend ports $bterm
    # The wire of a south or north port crosses a tile to the spine. It
    # stays the specified driver's alone: no repeater and no hold cell may
    # go on it, since no row lies under its line. On runs 016 and 017 the
    # pre-route hold repair put delay cells at its spine end, where 328 ps of
    # input slew made them take 165 ps at SS, and the ECO's repeaters were
    # legalized into channels up to 64 um off the line. Hold is repaired
    # behind the port buffer instead, beside the register.
    if {$side in {s n}} {
      set port_net [$bterm getNet]
      $port_net setDoNotTouch 1
      dict incr counts crossings
      set buffer [expr {[$bterm getIoType] eq "INPUT" ? [[lindex [$port_net getITerms] 0] getInst] \
                                                      : [[$port_net getFirstOutput] getInst]}]
      dict lappend crossing_buffers $side [list $buffer [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }

  # The crossing must run straight up its pin's M7 track. Global placement
  # pulled run 018's port buffers up to 56 um along the spine toward their
  # logic, and the jog, routed below M7 in the spine, gave up to 646 ps of
  # slew at the buffer on global-route parasitics. Each crossing's buffer is
  # therefore fixed on the spine's first rows, as near its pin's x as the
  # sites allow, and kept from resizing, and drives the jog to its register.
  dict for {side buffers} $crossing_buffers {
    fix_beside_pins $side $buffers
  }

  # Each buffered port now meets port buffers only
  foreach bterm $ports {
    set net [$bterm getNet]
    if {[llength [other_pins $net]] || [llength [$net getITerms]] == 0} {
      utl::error FLW 92 "port [$bterm getName] meets [llength [other_pins $net]] cells other than its buffer"
    }
  }
  utl::info FLW 94 [format "port buffers: %d west, %d east, %d south, %d north; %d crossing wires kept free of cells" \
    [dict get $counts w] [dict get $counts e] [dict get $counts s] [dict get $counts n] \
    [expr {[dict exists $counts crossings] ? [dict get $counts crossings] : 0}]]
}

port_buffers::insert
