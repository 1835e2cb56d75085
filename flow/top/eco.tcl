# ============================================================================
# eco.tcl : lockup clocks and hold ECO on the routed top
# ============================================================================

set project [file normalize [file join [file dirname [info script]] .. ..]]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tile    $::env(TILE_VIEWS)

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_*.lib*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $tile/msched_tile_$corner.lib
}

read_db $::env(ECO_ODB)
source $::env(COMMON_DIR)/asap7_rc.tcl
source $::env(COMMON_DIR)/clock_report.tcl

# Extracted in a session of its own, because extraction reorders the
# wires of the database and the detailed router then crashes on them
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Two sessions: the lockup clocks in shift mode, where the lockup gates pass
# their group clocks, then hold and routing in the functional mode
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $project/constraints/msched_top.$mode.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block      [ord::get_db_block]
set delay_cell BUFx2_ASAP7_75t_L

# Cells and masters of the routed database, kept from the first session
set old_insts [dict create]
if {$mode eq "shift"} {
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [[$inst getMaster] getName]
  }
  set file [open $::env(ECO_CELL_LIST) w]
  puts $file $old_insts
  close $file
} else {
  set file [open $::env(ECO_CELL_LIST)]
  set old_insts [read $file]
  close $file
}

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
        utl::error FLW 71 "unexpected $master below $gate"
      }
    }
  }
  if {[llength $pins] != 12} {
    utl::error FLW 72 "[llength $pins] lockup latches below $gate, expected 12"
  }
  return $pins
}

proc pin_arrival {pin clock} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrival $clock slow]} {
    utl::error FLW 70 "$clock does not reach $pin at SS"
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
if {$mode eq "shift"} {
  set tile_latency $::env(TOP_TILE_CLOCK_LATENCY)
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
          utl::error FLW 74 "$clock does not reach lockup latch $name"
        }
        lappend times [dict get $sinks $name]
      }
      set mean  [mean $times]
      puts [format "eco: lockup group %d round %2d latches %.1f ps, tile registers %.1f ps" \
        $group $round $mean $target]
      if {$mean >= $target - $tolerance} {
        break
      }
      if {$round == 19} {
        utl::error FLW 73 "lockup group $group still early after $round delay cells"
      }
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $gate/CLK] \
        -buffer_name lockup_${group}_eco_$round -net_name lockup_${group}_eco_net_$round
    }
  }

  write_db $::env(ECO_RESULT)
  exit
}

# Fillers go so that the new cells can be legalized, and the router tracks
# every net that the edits touch
remove_fillers
source $::env(TOP_FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew, capacitance and hold
# ----------------------------------------------------------------------------
# On run 014's routed top, sign-off found 224 pins over the slew limit at SS:
# the report wires from the south edge (up to 0.50 ns at their registers)
# and the test_mode net (1.0 ns). They are repaired on the extracted
# parasitics ahead of hold.
repair_design -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------
set locked  {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name] || [dict get $old_insts $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
global_route -end_incremental -allow_congestion

# On a routed database the router can stop at a pin without access point
# (DRT-1231) on a net that the edit never touched. That net's wire is destroyed
# as well and the route is run again.
set route_command [list detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(ECO_REPORTS)/7_eco_drc.rpt]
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
# Bump straps
# ----------------------------------------------------------------------------
# The grid generator ends each M9 strap at its last M8 strap, so the south
# VDD and north VSS bumps' feed points (flow/top/pdn.tcl) lay beyond the
# straps' ends. M9 carries power only, so each strap is carried on to the
# core's south and north edges.
set core     [$block getCoreArea]
set extended 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$box yMin] > [$core yMin]} {
        odb::dbSBox_create $swire $layer [$box xMin] [$core yMin] [$box xMax] [$box yMin] STRIPE
        incr extended
      }
      if {[$box yMax] < [$core yMax]} {
        odb::dbSBox_create $swire $layer [$box xMin] [$box yMax] [$box xMax] [$core yMax] STRIPE
        incr extended
      }
    }
  }
}
puts "eco: $extended M9 strap ends carried to the core edge"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(ECO_RESULT)
write_def $::env(ECO_DEF)
