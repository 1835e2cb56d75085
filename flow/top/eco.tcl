# ============================================================================
# eco.tcl : slew and hold ECO on the routed top, one mode a session
# ============================================================================
# The lockup clocks and the test modes' hold are repaired before routing
# (mode_repair.tcl), on placement parasitics. Here the routed top, with its
# extracted parasitics, gets the slew and hold repair of the mode ECO_MODE;
# with nothing to repair, the routing is kept as it is. OpenSTA's modes gave
# implausible figures in a scratch test, so each mode has a session.

source [file join [file dirname [info script]] session.tcl]

# ECO_MODE clock is the first session, in the functional mode at SS: it
# delays tile clock pins (below) and repairs nothing else.
# ECO_MODE final is the last functional session, on the extraction of the
# routed ECO. The report ports cross a tile on M7, and a new repeater there is
# legalized into the spine or a channel, up to 80 um off its wire. Run 017's
# first attempt repaired slew with a 20% margin, and the report wires of
# modules 3 and 4 then carried up to 72.7 fF (setup -450.7 ps at SS after
# routing, against +29.6 ps estimated). So the last session only resizes and
# removes cells, besides hold cells.
set mode  $::env(ECO_MODE)
set final [expr {$mode eq "final"}]
set clock_session [expr {$mode eq "clock"}]
if {$final || $clock_session} {
  set mode func
}
if {$clock_session && $session_corners ne "slow"} {
  utl::error FLW 146 "the clock session runs at SS alone, not $session_corners"
}
if {$mode ni {func shift capture}} {
  utl::error FLW 110 "ECO_MODE $mode is not a mode of the top"
}

# Extracted from this session's database in a session of its own
# (extract.tcl), because extraction reorders the wires of the database and
# the detailed router then crashes on them
proc read_eco_spef {} {
  foreach corner $::session_corners {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
}
if {$mode ne "func" && [llength $session_corners] != 1} {
  utl::error FLW 111 "a test mode is repaired one corner a session, not $session_corners"
}
read_eco_spef

read_mode_constraints $mode

# Hold out of the tiles
# The tiles' fast view is written from the early analysis
# (flow/common/view_model.tcl), so the hold repair reads their early arcs as
# the model gives them. Runs 022 to 025 took them at 0.85 of the writer's
# late arcs here instead (run 026 record).
set tiles [get_cells -filter "ref_name == msched_tile" *]
if {[llength $tiles] != 8} {
  utl::error FLW 112 "[llength $tiles] tile instances, expected 8"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block       [ord::get_db_block]
set old_masters [session_masters]

# Fillers go so that the new cells can be legalized, and the router tracks
# every net that the edits touch
remove_fillers
source $::env(TOP_FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Tile clock pins (clock session)
# ----------------------------------------------------------------------------
# Run 029's flat clock check read a skew of 103.3 ps on clk at SS, from
# u_tile0's earliest register (422.5 ps) to the top's latest (525.8 ps), and
# 104.5 ps on scan_clk1, from u_tile1 to group 1's lockup latches. The trunk
# balance before routing (cts.tcl) works on placement parasitics and on the
# tile's latency with the tile SDC's BUFx2 driver: on that routed top the
# top's registers came 19 ps later than it measured, the tile pins from 7 ps
# earlier to 19 ps later, and each tile's registers 33 ps nearer their pin
# than the latency file says. Here, on the routed extraction, every clock's
# window over the top's registers and the tiles' registers
# (clock_windows.tcl) is brought within the aim: while a clock's skew exceeds
# it and a tile holds its earliest register, that tile's clock pin gets one
# more BUFx2 ahead of it.
# Shift and capture are measured in sessions of their own (ECO_CLOCK_WINDOWS,
# MODE=FILE each); a delay cell moves a tile in every mode alike. A window
# that the top's own registers open is left, since only tiles are moved.
if {$clock_session} {
  source $::env(TOP_FLOW_DIR)/clock_windows.tcl
  # ps at SS: the aim leaves 20 of the specification's 100 ps of skew, and
  # insertion is reported where it comes within 20 ps of its limits
  set aim        80.0
  set insertion  [dict create func 580.0 shift 680.0 capture 680.0]
  set latency    [windows::pin_latency $::env(TOP_TILE_PIN_LATENCY)]
  set modes      [dict create func [windows::measure]]
  foreach item $::env(ECO_CLOCK_WINDOWS) {
    lassign [split $item =] window_mode window_file
    if {![dict exists $insertion $window_mode]} {
      utl::error FLW 147 "ECO_CLOCK_WINDOWS names mode '$window_mode'"
    }
    dict set modes $window_mode [windows::load $window_file]
  }
  if {[dict size $modes] != 3 || ![dict exists $modes func clk pins]} {
    utl::error FLW 148 "clock windows of [dict keys $modes], expected func with clk, shift and capture"
  }
  set func_start [dict get $modes func clk pins]
  set tile_names [lsort [dict keys $func_start]]
  set counts     [dict create]
  foreach name $tile_names {
    dict set counts $name 0
  }

  # A delay cell's delay is measured, not assumed: after each round the
  # functional session is timed again, the new nets on placement parasitics
  # and the rest extracted (in run 030's first attempt, routed, one BUFx2
  # ahead of a tile pin gave 41.7 ps at SS and two 56.1 to 68.5 ps). The test
  # modes' windows, measured before any cell went in, move by each pin's
  # change in func, since the cells stand behind the group clock muxes.
  proc pin_delays {func_start func_now} {
    set delays [dict create]
    dict for {name arrival} $func_start {
      dict set delays $name [expr {[dict get $func_now clk pins $name] - $arrival}]
    }
    return $delays
  }
  proc mode_spans {window_mode entry latency delays} {
    if {$window_mode eq "func"} {
      set delays [dict map {name delay} $delays {expr 0.0}]
    }
    windows::spans $entry $latency $delays
  }
  proc report_windows {label modes latency delays insertion} {
    dict for {window_mode found} $modes {
      dict for {clock entry} $found {
        if {![dict exists $entry pins]} {
          continue
        }
        lassign [windows::span_range [mode_spans $window_mode $entry $latency $delays]] low high
        puts [format "eco: clock %-8s %-7s %-9s earliest %6.1f latest %6.1f skew %5.1f ps%s" $label $window_mode \
          $clock $low $high [expr {$high - $low}] \
          [expr {$high > [dict get $insertion $window_mode] ? " (insertion within 20 ps of its limit)" : ""}]]
      }
    }
  }
  # Tiles that hold the earliest register of a clock whose skew exceeds the aim
  proc early_tiles {modes latency delays aim} {
    set moves {}
    dict for {window_mode found} $modes {
      dict for {clock entry} $found {
        if {![dict exists $entry pins]} {
          continue
        }
        set spans [mode_spans $window_mode $entry $latency $delays]
        lassign [windows::span_range $spans] low high
        if {$high - $low <= $aim} {
          continue
        }
        set owner [lindex [lsort -real -index 1 $spans] 0 0]
        if {$owner eq "top"} {
          puts [format "eco: clock %s %s: skew %.1f ps opened by the top's registers, left" \
            $window_mode $clock [expr {$high - $low}]]
        } elseif {$owner ni $moves} {
          lappend moves $owner
        }
      }
    }
    return $moves
  }

  # The delay cells stand in the spine beside the pin, which faces it: the
  # channels beside the tiles hold no cell with signal pins (pre_route.tcl)
  set dbu    [$block getDbUnitsPerMicron]
  set rounds 6
  for {set round 0} {$round <= $rounds} {incr round} {
    set delays [pin_delays $func_start [dict get $modes func]]
    report_windows "round $round" $modes $latency $delays $insertion
    set moves [early_tiles $modes $latency $delays $aim]
    if {![llength $moves]} {
      break
    }
    if {$round == $rounds} {
      utl::error FLW 149 "tile clock windows not within ${aim} ps after $rounds rounds of delay cells"
    }
    foreach name $moves {
      set index  [dict get $counts $name]
      set inst   [$block findInst $name]
      set iterm  [$inst findITerm clk]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set toward [expr {[$inst getOrient] eq "R0" ? 1 : -1}]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/clk] \
        -buffer_name ${name}_clk_delay_$index -net_name ${name}_clk_delayed_$index
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      if {![string match ${name}_clk_delay_* [$buffer getName]]} {
        utl::error FLW 150 "$name/clk is driven by [$buffer getName] after its delay cell went in"
      }
      $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] \
        [expr {$pin_y + $toward * round((1.0 + 1.5 * $index) * $dbu)}]
      $buffer setPlacementStatus PLACED
      dict incr counts $name
    }
    estimate_parasitics -placement
    read_eco_spef
    dict set modes func [windows::measure]
  }
  # The loop leaves with the delays of the last measure
  dict for {name count} $counts {
    puts [format "eco: clock %s: %d delay cells ahead of its clk pin, %+.1f ps at SS" $name $count \
      [dict get $delays $name]]
  }
}

# ----------------------------------------------------------------------------
# Slew, capacitance and hold
# ----------------------------------------------------------------------------
# On run 014's routed top, sign-off found 224 pins over the slew limit at SS:
# the report wires from the south edge (up to 0.50 ns at their registers)
# and the test_mode net (1.0 ns). They are repaired on the extracted
# parasitics ahead of hold, in the functional session. repair_design passes
# over nets that case analysis holds constant, while sign-off's electrical
# check measures them, so the mode ports are freed for it and held again.
# The kit's delay cells, which session.tcl frees for hold, are barred here:
# in this ECO's first run repair_design chose HB1xp67 as a repeater on the
# report wires (716 ps of slew behind it, setup -254.6 ps at SS).
if {$mode eq "func" && !$final && !$clock_session} {
  set delay_cells [get_lib_cells -quiet {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  set mode_ports  [get_ports {test_mode scan_en}]
  set_dont_use $delay_cells
  unset_case_analysis $mode_ports
  repair_design -verbose
  set_case_analysis 0 $mode_ports
  repair_timing -setup -setup_margin 0 -verbose
  unset_dont_use $delay_cells
}

# Slew at the ends of the report wires
# The first session's repeaters on the report wires are BUFx2 cells in the
# channels, about 150 um of M7 short of the spine. Run 017's sign-off read up
# to 370 ps of slew at the hold cells there, against 320 ps, where this
# extraction read 14 pins over against sign-off's 21. On the routed
# extraction, every input over 288 ps gets its driver sized up within its
# family until it is within that, which keeps the wire.
proc larger_sizes {master} {
  if {![regexp {^(BUFx|INVx|SDFHx)([0-9]+)(f?)(_ASAP7_75t_(?:L|SL))$} $master -> family size fast suffix]} {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells */${family}*$suffix] {
    if {[regexp "^${family}(\[0-9\]+)(f?)$suffix\$" [get_name $cell] -> other other_fast]} {
      set rank [expr {$other + ($other_fast eq "f" ? 0.5 : 0)}]
      if {$rank > $size + ($fast eq "f" ? 0.5 : 0)} {
        lappend found [list [get_name $cell] $rank]
      }
    }
  }
  lmap entry [lsort -real -index 1 -unique $found] {lindex $entry 0}
}

if {$final} {
  set aim 288
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name != msched_tile" *] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $aim} {
      continue
    }
    set name   [get_full_name $pin]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set master [expr {[llength $driver] == 1 ? [get_property [get_cells -of_objects $driver] ref_name] : "none"}]
    set sizes  [larger_sizes $master]
    if {![llength $sizes]} {
      puts [format "eco: slew %s %.1f ps, driven by %s, left" $name $slew $master]
      continue
    }
    set inst [get_cells -of_objects $driver]
    foreach larger $sizes {
      replace_cell $inst $larger
      if {[get_property $pin slew_max] <= $aim} {
        break
      }
    }
    puts [format "eco: slew %s %.1f ps, driver %s %s to %s, now %.1f ps" $name $slew [get_full_name $inst] \
      $master [get_property $inst ref_name] [get_property $pin slew_max]]
  }
}

# Setup on the routed extraction
# Run 016's worst report port had a pre-route hold cell of 165 ps at the end
# of its port wire, with +210 ps of hold at FF after routing.
if {$final} {
  repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -verbose
}

if {!$clock_session} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
}

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------
set changed [legalize_changed $old_masters]

# Every net on a new or resized cell changed its pins, so its old wire goes
set touched {}
foreach inst $changed {
  puts [format "eco: %s (%s) at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net in $touched} {
      continue
    }
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [llength $changed] cells added or resized, [llength $touched] nets rerouted"

estimate_parasitics -placement
read_eco_spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$clock_session} {
  # Legalized, the delay cells' nets on placement parasitics
  dict set modes func [windows::measure]
  report_windows "placed" $modes $latency [pin_delays $func_start [dict get $modes func]] $insertion
}

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
# With nothing added or resized, the routed wires stand as they are
if {[llength $changed]} {
  global_route -end_incremental -allow_congestion

  # The ECO's first run spent 60 of its 64 iterations on one or two markers;
  # 24 are allowed, and what is left stands in the report below.
  # On a routed database the router can stop at a pin without access point
  # (DRT-1231) on a net that the edit never touched. That net's wire is destroyed
  # as well and the route is run again.
  set route_command [list detailed_route -droute_end_iter 24 -verbose 1 \
    -output_drc $::env(ECO_REPORTS)/7_eco_$::env(ECO_NAME)_drc.rpt]
  set route_rounds 4
  for {set round 1} {$round <= $route_rounds} {incr round} {
    set failed [catch {tee -variable route_log $route_command} message]
    if {!$failed} {
      break
    }
    if {$round == $route_rounds || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }
    set split     [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst      [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    puts "eco: route round $round stopped at $pin_name, rerouting [$net getName]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} else {
  puts "eco: nothing to repair, routing kept"
}

set fill_cells {}
foreach vt {L SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(ECO_RESULT)
write_def $::env(ECO_DEF)
