# ============================================================================
# clock_tree.tcl : insertion delay and skew of every clock domain
# ============================================================================

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set out_dir [file normalize [setting CLOCK_OUT $project/build/flat/clock.$level.$mode.$corner]]

# ----------------------------------------------------------------------------
# Limits (ps)
# ----------------------------------------------------------------------------
set func_insertion  [setting CLOCK_FUNC_INSERTION_PS  600]
set shift_insertion [setting CLOCK_SHIFT_INSERTION_PS 700]
set skew_limit      [setting CLOCK_SKEW_PS            100]

# Insertion limit of each domain. ring_clk has a skew limit only.
if {$mode eq "func"} {
  set domains [list clk $func_insertion ring_clk ""]
} elseif {$level eq "tile"} {
  set domains [list clk $shift_insertion]
} else {
  set domains [list scan_clk0 $shift_insertion scan_clk1 $shift_insertion \
                    scan_clk2 $shift_insertion scan_clk3 $shift_insertion]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc instance_names {pins} {
  set names [dict create]
  foreach pin $pins {
    dict set names [get_full_name [$pin instance]] 1
  }
  return [dict keys $names]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# {clock {instance ps}}. An arrival is the mean of the early and late arrival
# at the register's active edge, as in the flow's clock report.
proc register_arrivals {} {
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict size $corners] != 1} {
        error "expected one corner in the session, found [dict keys $corners]"
      }
      dict set arrivals $clock [get_full_name [$pin instance]] \
        [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
  return $arrivals
}

# Worst slew at the registers' clock pins of each clock, as a figure: the
# limit is sign-off's to judge (clocks check), so nothing fails here
proc report_clock_pin_slews {} {
  global level mode corner
  dict for {clock pins} [::clock_arrival::latencies] {
    set worst -1
    set worst_pin ""
    foreach pin [dict keys $pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "clock %s %s %s %s clock_pin_slew_max_ps=%.1f at %s (%d pins)" \
      $level $mode $corner $clock $worst $worst_pin [dict size $pins]]
  }
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
# The clock sequencer's registers sit at the root on purpose. They read only
# test_mode, scan_en and each other, and drive only the group clock muxes and
# the forwarded clock ports, so they exchange no data with the tree's
# registers. They are listed on a line of their own and kept out of the skew.
set sequencer_pattern u_clk_gen/*

proc check_domains {arrivals} {
  global level mode corner domains skew_limit figures sequencer_pattern

  foreach {clock limit} $domains {
    if {![dict exists $arrivals $clock] || ![dict size [dict get $arrivals $clock]]} {
      puts "CLOCK FAIL $level $mode $corner $clock regs=0"
      fail "$clock reaches no register"
      continue
    }
    set registers [dict get $arrivals $clock]
    if {$level eq "top"} {
      set sequencer [dict filter $registers key $sequencer_pattern]
      if {[dict size $sequencer]} {
        set registers [dict filter $registers script {name time} {expr {![string match $sequencer_pattern $name]}}]
        puts [format "clock %s %s %s %s sequencer regs=%d min_ps=%.1f max_ps=%.1f (not in the skew)" \
          $level $mode $corner $clock [dict size $sequencer] \
          [tcl::mathfunc::min {*}[dict values $sequencer]] [tcl::mathfunc::max {*}[dict values $sequencer]]]
      }
    }
    set values [dict values $registers]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set skew   [expr {$high - $low}]
    dict set figures mean,$clock [mean $values]
    set earliest [lindex [lsort -real -stride 2 -index 1 $registers] 0]
    set latest   [lindex [lsort -real -decreasing -stride 2 -index 1 $registers] 0]
    puts [format "clock %s %s %s %s earliest %s latest %s" $level $mode $corner $clock $earliest $latest]

    set misses {}
    if {$limit ne "" && $high > $limit} {
      lappend misses [format "insertion %.1f ps over %s ps" $high $limit]
    }
    if {$skew > $skew_limit} {
      lappend misses [format "skew %.1f ps over %s ps" $skew $skew_limit]
    }
    puts [format "CLOCK %s %s %s %s %-9s regs=%d min_ps=%.1f mean_ps=%.1f max_ps=%.1f insertion_ps=%.1f limit_ps=%s skew_ps=%.1f limit_ps=%s" \
      [expr {[llength $misses] ? "FAIL" : "PASS"}] $level $mode $corner $clock [llength $values] \
      $low [mean $values] $high $high [expr {$limit eq "" ? "none" : $limit}] $skew $skew_limit]
    foreach miss $misses {
      fail "$clock: $miss"
    }
  }

  # Registers that two clocks reach
  set owners [dict create]
  dict for {clock registers} $arrivals {
    foreach name [dict keys $registers] {
      dict lappend owners $name $clock
    }
  }
  set shared [dict filter $owners script {name clocks} { expr {[llength $clocks] > 1} }]
  if {[dict size $shared]} {
    set first [lindex [dict keys $shared] 0]
    fail "[dict size $shared] registers have more than one clock (first $first: [dict get $shared $first])"
  }

  # Clocks outside the domains
  dict for {clock registers} $arrivals {
    if {[dict exists $domains $clock]} {
      continue
    }
    puts [format "clock %s %s %s %s regs=%d (no limit)" $level $mode $corner $clock [dict size $registers]]
  }
}

# In the test modes every tile register runs on the clock of its group
# (group k holds tiles k and k+4), ring registers included, and ring_clk
# reaches no register at all.
proc check_groups {arrivals} {
  global level mode corner tiles
  if {$level ne "top" || $mode eq "func"} {
    return
  }
  if {[dict exists $arrivals ring_clk] && [dict size [dict get $arrivals ring_clk]]} {
    fail "ring_clk reaches [dict size [dict get $arrivals ring_clk]] registers in $mode mode\
          (first [lindex [dict keys [dict get $arrivals ring_clk]] 0])"
  }
  set counts [dict create]
  dict for {clock registers} $arrivals {
    foreach name [dict keys $registers] {
      set unit [expr {[regexp {^(u_tile\d)/} $name -> tile] ? $tile : "top"}]
      dict incr counts $unit,$clock
    }
  }
  foreach tile $tiles {
    set group  [expr {[string index $tile end] % 4}]
    set wanted 0
    dict for {key count} $counts {
      lassign [split $key ,] unit clock
      if {$unit ne $tile} {
        continue
      }
      if {$clock eq "scan_clk$group"} {
        set wanted $count
      } else {
        fail "$count registers of $tile run on $clock, and its group clock is scan_clk$group"
      }
    }
    if {!$wanted} {
      fail "no register of $tile runs on scan_clk$group"
    }
  }
  set line "clock $level $mode $corner registers:"
  foreach key [lsort [dict keys $counts]] {
    append line " $key=[dict get $counts $key]"
  }
  puts $line
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Arrivals of the registers on each side of the tile ports against the mean
# of their own domain: wld_* capture registers and pm_* launch registers in
# the tile, and at the top the registers at the other end of those wires.
proc port_offsets {arrivals label names} {
  global level mode corner figures
  set offsets [dict create]
  foreach name $names {
    dict for {clock registers} $arrivals {
      if {[dict exists $registers $name] && [dict exists $figures mean,$clock]} {
        dict lappend offsets $clock [expr {[dict get $registers $name] - [dict get $figures mean,$clock]}]
      }
    }
  }
  if {![dict size $offsets]} {
    fail "no clocked register found for $label"
    return
  }
  dict for {clock values} $offsets {
    puts [format "port %s %s %s %-22s %-9s regs=%-4d offset_ps=%+.1f..%+.1f" $level $mode $corner $label $clock \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

proc report_ports {arrivals} {
  global level tiles
  if {$level eq "tile"} {
    port_offsets $arrivals "wld inputs" \
      [instance_names [get_fanout -from [get_ports wld_*] -endpoints_only -flat]]
    port_offsets $arrivals "pm outputs" \
      [instance_names [get_fanin -to [get_ports pm_*] -startpoints_only -flat]]
    return
  }
  foreach tile $tiles {
    set inputs  [get_pins $tile/wld_*]
    set outputs [get_pins $tile/pm_*]
    port_offsets $arrivals "$tile wld tile side" \
      [instance_names [get_fanout -from $inputs -endpoints_only -flat]]
    port_offsets $arrivals "$tile wld top side" \
      [instance_names [get_fanin -to $inputs -startpoints_only -flat]]
    port_offsets $arrivals "$tile pm tile side" \
      [instance_names [get_fanin -to $outputs -startpoints_only -flat]]
    port_offsets $arrivals "$tile pm top side" \
      [instance_names [get_fanout -from $outputs -endpoints_only -flat]]
  }
}

# Arrivals of each unit (a tile instance or the top's own registers) in each
# domain, so that a skew miss shows which unit's window lies outside the rest
proc report_units {arrivals} {
  global level mode corner sequencer_pattern
  if {$level ne "top"} {
    return
  }
  dict for {clock registers} $arrivals {
    set units [dict create]
    dict for {name time} $registers {
      if {[string match $sequencer_pattern $name]} {
        continue
      }
      set unit [expr {[regexp {^(u_tile\d)/} $name -> tile] ? $tile : "top"}]
      dict lappend units $unit $time
    }
    foreach unit [lsort [dict keys $units]] {
      set values [dict get $units $unit]
      puts [format "unit %s %s %s %-9s %-7s regs=%-5d min_ps=%.1f mean_ps=%.1f max_ps=%.1f" \
        $level $mode $corner $clock $unit [llength $values] \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
    }
  }
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
if {[catch {
  load_design
  set arrivals [register_arrivals]
  check_domains $arrivals
  report_clock_pin_slews
  check_groups $arrivals
  report_units $arrivals
  report_ports $arrivals
} message]} {
  puts "ERROR: $message"
  fail $message
}

set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
file mkdir $out_dir
set channel [open $out_dir/summary.txt w]
puts $channel "CLOCK $level $mode $corner result=$verdict"
foreach problem $problems {
  puts $channel "FAIL: $problem"
}
close $channel
puts "CLOCK $level $mode $corner result=$verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
