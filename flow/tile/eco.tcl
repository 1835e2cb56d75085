# ============================================================================
# eco.tcl : hold, chain and slew ECO on the routed tile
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

# ----------------------------------------------------------------------------
# Synchronizer pairs split by the ring run
# ----------------------------------------------------------------------------
# scan_stitch.tcl places the ring run away from the chain cuts but not away
# from a synchronizer pair, and on f1e18ee's tile the run fell between
# u_snap_request_sync's first and second stage, so the first stage fed a
# ring flop in the chain. Such a second stage is moved up behind its first
# stage here, and the link that followed the first stage now follows it.

# The one chain link on a flop's output net: a scan input, the first link
# delay buffer or the scan-out gate
proc chain_link {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getName]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "A" && ([string match scan_link_delay_* $inst] || [string match scan_out_gate_* $inst]))} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 130 "[llength $found] chain links on net [$net getName]"
  }
  return [lindex $found 0]
}

# The flop that a link reaches through its delay buffers, or none at scan_out
proc link_end {iterm} {
  while {[[$iterm getMTerm] getName] eq "A"} {
    set inst [$iterm getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      return ""
    }
    set iterm [chain_link [[$inst findITerm Y] getNet]]
  }
  return [$iterm getInst]
}

set block       [ord::get_db_block]
set split_pairs {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || ![regexp {^(.*_sync\.)stage1(.*)$} [$inst getName] -> head tail]} {
    continue
  }
  set second [$block findInst "${head}q$tail"]
  if {$second eq "NULL"} {
    utl::error FLW 131 "no second stage for [$inst getName]"
  }
  if {[link_end [chain_link [[$inst findITerm QN] getNet]]] ne $second} {
    lappend split_pairs [list $inst $second]
    puts "eco: chain splits [$inst getName] from [$second getName]"
  }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The flow times scan_en into every scan enable, which sign-off holds by case
# analysis, and its setup repair can merge the scan_en buffer tree: run 029's
# routed tile had 97 SE pins on one BUFx12f at 0.341 ns at FF against the
# 0.32 ns limit. A net with a load over the target at either corner gets a
# buffer that takes the half of its loads farthest from the driver.
set slew_target 300.0
set slew_cell   BUFx12f_ASAP7_75t_SL
set slew_nets   {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      utl::error FLW 135 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $slew_target} {
    lappend slew_nets $net
    puts [format "eco: net %s worst load slew %.1f ps, %d pins" [$net getName] $worst \
      [llength [$net getITerms]]]
  }
}
puts "eco: [llength $slew_nets] nets with a load slew over $slew_target ps"

# With nothing to repair, the routed tile stands as it is
if {![llength $hold_pins] && ![llength $split_pairs] && ![llength $slew_nets]} {
  puts "eco: nothing to repair"
  write_db  $::env(ECO_RESULT)
  write_def $::env(ECO_DEF)
  exit
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
set delay_cell  BUFx2_ASAP7_75t_L

remove_fillers
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental

set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}

set chain_nets {}
foreach pair $split_pairs {
  lassign $pair first second
  set first_out   [[$first findITerm QN] getNet]
  set second_out  [[$second findITerm QN] getNet]
  set second_in   [[$second findITerm SI] getNet]
  set first_link  [chain_link $first_out]
  set second_link [chain_link $second_out]
  [$second findITerm SI] disconnect
  [$second findITerm SI] connect $first_out
  $first_link disconnect
  $first_link connect $second_out
  $second_link disconnect
  $second_link connect $second_in
  lappend chain_nets $first_out $second_out $second_in
  puts "eco: chain order [$first getName], [$second getName], then [[$first_link getInst] getName]"
}

set index 0
foreach pin $hold_pins {
  insert_buffer -buffer_cell $delay_cell -load_pins $pin \
    -buffer_name hold_eco_$index -net_name hold_eco_net_$index
  incr index
}

set index 0
foreach net $slew_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 136 "net [$net getName] has no driving cell"
  }
  lassign [$driver getAvgXY] - dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  # One name a lookup: a list of names loses the escapes of their brackets
  set far [lmap load [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end] {
    get_pins [lindex $load 1]
  }]
  insert_buffer -buffer_cell $slew_cell -load_pins $far \
    -buffer_name slew_eco_$index -net_name slew_eco_net_$index
  puts "eco: [llength $far] of [llength $loads] loads of [$net getName] behind slew_eco_$index"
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

# Every net on a new cell or a moved chain link changed its pins, so its old
# wire is destroyed.
set touched {}
foreach net $chain_nets {
  if {$net ni $touched} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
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
