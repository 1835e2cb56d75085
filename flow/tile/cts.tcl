# ============================================================================
# cts.tcl : tile clock balancing and repair after the tree
# ============================================================================

source $::env(COMMON_DIR)/clock_report.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_summary "tree" {slow fast}

set delay_cell BUFx2_ASAP7_75t_L
set tolerance  8.0

# ----------------------------------------------------------------------------
# Ring flops in the test modes
# ----------------------------------------------------------------------------
# In the test modes the ring flops take clk through the ring clock mux. The
# tree builder treats the mux's clk input as a macro pin and delays it to the
# register latency, which puts the ring flops about 260 ps after the core
# flops. That delay chain is removed, the input is moved to a tap of the core
# tree early enough for the ring subtree, and delay cells then close the gap.
set block      [ord::get_db_block]
set ring_flops [dict keys [dict get [clock_sinks slow] ring_clk]]
set mux        [$block findInst u_ring_clock_mux.u_mux]
set mux_input  [$mux findITerm A1]

set_case_analysis 1 [get_ports test_mode]

# Arrivals in the test modes
proc ring_and_core {ring_flops} {
  set ring_times {}
  set core_times {}
  dict for {name time} [dict get [clock_sinks slow] clk] {
    if {$name in $ring_flops} {
      lappend ring_times $time
    } else {
      lappend core_times $time
    }
  }
  return [list [mean $ring_times] [mean $core_times]]
}

proc pin_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  expr {[dict exists $arrival clk slow] ? [dict get $arrival clk slow] * 1e12 : ""}
}

lassign [ring_and_core $ring_flops] ring_mean core_mean
set target [expr {[pin_arrival u_ring_clock_mux.u_mux/A1] - ($ring_mean - $core_mean)}]
puts [format "ring balance: core %.1f ps, ring %.1f ps, mux input wanted at %.1f ps" \
  $core_mean $ring_mean $target]

# Delay chain ahead of the mux
set net     [$mux_input getNet]
set removed 0
while {[llength [$net getITerms]] == 2} {
  set driver [[$net getFirstOutput] getInst]
  if {![string match delaybuf_* [$driver getName]]} {
    break
  }
  set input_net [[$driver findITerm A] getNet]
  $mux_input disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $mux_input connect $input_net
  set net $input_net
  incr removed
}

# Latest tap of the ungated core tree that is not after the target
set tap      ""
set tap_time -1
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match *ring_clock* $name]} {
    continue
  }
  set source   $inst
  set ungated  0
  while {[string match {BUF*} [[$source getMaster] getName]]} {
    set input_net [[$source findITerm A] getNet]
    if {[llength [$input_net getBTerms]]} {
      set ungated 1
      break
    }
    set upstream [$input_net getFirstOutput]
    if {$upstream eq "NULL"} {
      break
    }
    set source [$upstream getInst]
  }
  if {!$ungated} {
    continue
  }
  set time [pin_arrival $name/Y]
  if {$time ne "" && $time <= $target && $time > $tap_time} {
    set tap      $inst
    set tap_time $time
  }
}
if {$tap ne ""} {
  $mux_input disconnect
  $mux_input connect [[$tap findITerm Y] getNet]
  puts [format "ring balance: %d delay buffers removed, mux input on %s at %.1f ps" \
    $removed [$tap getName] $tap_time]
}

# The edits above bypass the estimator, and insert_buffer stops on stale
# parasitics (EST-0104, first seen when a deficit remained after the tap)
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  lassign [ring_and_core $ring_flops] ring_mean core_mean
  set deficit [expr {$core_mean - $ring_mean}]
  puts [format "ring balance: core %.1f ps, ring %.1f ps, deficit %.1f ps" \
    $core_mean $ring_mean $deficit]
  if {$deficit < $tolerance} {
    break
  }
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins u_ring_clock_mux.u_mux/A1] \
    -buffer_name ring_clock_delay_$round -net_name ring_clock_delayed_$round
}
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Port registers are kept within 16 ps of the mean, well inside the
# sign-off window. Early ones are moved behind a buffer on their own leaf net,
# and late ones are only counted.
set port_flops [port_registers]
for {set round 0} {$round < 4} {incr round} {
  set sinks   [dict get [clock_sinks slow] clk]
  set average [mean [dict values $sinks]]
  set early   [dict create]
  set late    0
  foreach name $port_flops {
    if {![dict exists $sinks $name]} {
      continue
    }
    set off [expr {[dict get $sinks $name] - $average}]
    if {$off < -2 * $tolerance} {
      set pin [get_pins $name/CLK]
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    } elseif {$off > 2 * $tolerance} {
      incr late
    }
  }
  puts "port balance: [dict size $early] leaf nets with early port registers, $late late"
  if {![dict size $early]} {
    break
  }
  set index 0
  dict for {net pins} $early {
    insert_buffer -buffer_cell $delay_cell -load_pins $pins \
      -buffer_name port_clock_delay_${round}_$index -net_name port_clock_delayed_${round}_$index
    incr index
  }
}

detailed_placement
estimate_parasitics -placement
report_clock_summary "balanced" {slow fast}

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------
# Port budgets are taken from the mean arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
source $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_summary "repaired" {slow fast}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
