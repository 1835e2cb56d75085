# ============================================================================
# eco.tcl : hold ECO on the routed tile
# ============================================================================

set project [file normalize [file join [file dirname [info script]] .. ..]]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_*.lib*]] {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_ODB)
source $::env(COMMON_DIR)/asap7_rc.tcl

# Extracted in a session of its own, because extraction reorders the wires
# of the database and the detailed router then crashes on them.
read_spef -corner slow $::env(ECO_SPEF_DIR)/msched_tile_slow.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/msched_tile_fast.spef

# ----------------------------------------------------------------------------
# Test-mode constraints
# ----------------------------------------------------------------------------
# Hold is judged in capture mode. In the functional mode the ring crossings
# carry no hold check, and in shift mode OpenSTA leaves the gated flops
# untimed.
set ::clock_tree_built 1
read_sdc $project/constraints/msched_tile.capture.sdc

report_worst_slack -min -digits 4
report_worst_slack -max -digits 4

# ----------------------------------------------------------------------------
# Hold endpoints
# ----------------------------------------------------------------------------
set hold_target 0.0
set hold_ends [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target \
  -group_path_count 1000 -endpoint_path_count 1]
puts "eco: [llength $hold_ends] hold endpoints below $hold_target at the fast corner"

set hold_pins {}
foreach path_end $hold_ends {
  set pin [$path_end pin]
  puts [format "eco: %s slack %s" [get_full_name $pin] [sta::format_time [$path_end slack] 4]]
  lappend hold_pins $pin
}
report_checks -path_delay min -scenes fast -group_path_count [expr {max(1, [llength $hold_pins])}] \
  -fields {slew capacitance fanout} -digits 4

# With nothing to repair, the routed tile stands as it is
if {![llength $hold_pins]} {
  puts "eco: nothing to repair"
  write_db  $::env(ECO_RESULT)
  write_def $::env(ECO_DEF)
  exit
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
set block       [ord::get_db_block]
set delay_cell  BUFx2_ASAP7_75t_L

remove_fillers
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}

set index 0
foreach pin $hold_pins {
  insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -buffer_name hold_eco_$index -net_name hold_eco_net_$index
  incr index
}

# ----------------------------------------------------------------------------
# Legalisation of the new cells
# ----------------------------------------------------------------------------
set locked    {}
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    lappend new_insts $inst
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

# Every net on a new cell changed its pins, so its old wire is destroyed.
set touched {}
foreach inst $new_insts {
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
puts "eco: [llength $new_insts] cells added, [llength $touched] nets rerouted"

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
global_route -end_incremental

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
# Results
# ----------------------------------------------------------------------------
write_db  $::env(ECO_RESULT)
write_def $::env(ECO_DEF)
