# ============================================================================
# mode_repair.tcl : lockup clocks and hold of a test mode, before routing
# ============================================================================
# The flow times the top in the functional mode alone (msched_top.flow.sdc).
# Run 014's sign-off on the routed top then found hold misses in the test
# modes (shift -6.4 ps at FF, 14 endpoints; capture -50.5 ps at SS, 36
# endpoints from the tiles into the grant formatters, whose group clocks come
# from separate sequencer registers in capture), and an ECO after routing
# took over an hour in incremental global routing. Here each test mode gets a
# session of its own on the built tree, with placement parasitics and a hold
# margin, before global routing. REPAIR_MODE is shift or capture; each mode
# has a session a corner (SESSION_CORNERS, see session.tcl), and the lockup
# clocks are set in the shift session of the slow corner.

source [file join [file dirname [info script]] session.tcl]

set mode   $::env(REPAIR_MODE)
set margin $::env(REPAIR_HOLD_MARGIN)
if {$mode ni {shift capture}} {
  utl::error FLW 100 "REPAIR_MODE $mode is not a test mode"
}

estimate_parasitics -placement
read_mode_constraints $mode
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block       [ord::get_db_block]
set delay_cell  BUFx2_ASAP7_75t_L
set old_masters [session_masters]

# Clock pins of the latches below a lockup gate, through its buffers
proc lockup_pins {gate} {
  set pins {}
  set nets [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match DLL* $master]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match BUF* $master]} {
        # The tree builder's dummy loads (clkload*) are buffers that drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        utl::error FLW 101 "unexpected $master below $gate"
      }
    }
  }
  if {[llength $pins] != 12} {
    utl::error FLW 102 "[llength $pins] lockup latches below $gate, expected 12"
  }
  return $pins
}

proc pin_arrival {pin clock} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrival $clock slow]} {
    utl::error FLW 103 "$clock does not reach $pin at SS"
  }
  expr {[dict get $arrival $clock slow] * 1e12}
}

# ----------------------------------------------------------------------------
# Lockup latch clocks
# ----------------------------------------------------------------------------
# The lockup gates of groups 1 and 2 hang on their tile feeders, so their
# latches were clocked 120 to 150 ps ahead of the group's tile registers.
# Each gate is delayed until its latches meet the tile registers, which see
# the tile pin plus the tile's own insertion.
if {[llength $session_corners] != 1} {
  utl::error FLW 106 "a test mode is repaired one corner a session, not $session_corners"
}
if {$mode eq "shift" && $session_corners eq "slow"} {
  set tile_latency $::env(TOP_TILE_CLOCK_LATENCY)
  if {![string is double -strict $tile_latency]} {
    utl::error FLW 134 "no tile clock latency (TOP_TILE_CLOCK_LATENCY '$tile_latency')"
  }
  set tolerance    8.0

  foreach group {1 2} {
    set clock scan_clk$group
    set gate  u_lockup_gate$group/u_icg
    for {set round 0} {$round < 20} {incr round} {
      # The sign-off measure reaches through the lockup gates, which OpenSTA's
      # own arrivals do not when their enable is held, and it updates timing
      # for the pin lookup below.
      set sinks [dict get [clock_sinks slow] $clock]
      set target [expr {([pin_arrival u_tile$group/clk $clock] \
                         + [pin_arrival u_tile[expr {$group + 4}]/clk $clock]) / 2 + $tile_latency}]
      set times {}
      foreach pin [lockup_pins $gate] {
        set name [string map {\\ {}} [file dirname $pin]]
        if {![dict exists $sinks $name]} {
          utl::error FLW 104 "$clock does not reach lockup latch $name"
        }
        lappend times [dict get $sinks $name]
      }
      set mean  [mean $times]
      puts [format "mode repair: lockup group %d round %2d latches %.1f ps, tile registers %.1f ps" \
        $group $round $mean $target]
      if {$mean >= $target - $tolerance} {
        break
      }
      if {$round == 19} {
        utl::error FLW 105 "lockup group $group still early after $round delay cells"
      }
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $gate/CLK] \
        -buffer_name lockup_${group}_delay_$round -net_name lockup_${group}_delay_net_$round
    }
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose

set changed [legalize_changed $old_masters]
puts "mode repair: $mode at $session_corners, [llength $changed] cells added or resized"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(REPAIR_RESULT)
