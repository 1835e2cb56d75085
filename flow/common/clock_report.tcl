# ============================================================================
# clock_report.tcl : clock arrival, skew and port registers
# ============================================================================

# Arrivals are those of the sign-off measure, midway between early and late,
# so the figures here match the clocks check.
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# {clock {instance ps}} at one corner
proc clock_sinks {corner} {
  set sinks [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        dict set sinks $clock [sta::get_full_name [$pin instance]] \
          [expr {[dict get $corners $corner] * 1e12}]
      }
    }
  }
  return $sinks
}

# Registers that launch to an output or capture from a timed input
proc port_registers {} {
  set inputs {}
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name in {clk ring_clk test_mode scan_en}} {
      continue
    }
    lappend inputs $port
  }
  set found [dict create]
  set pins  [concat [get_fanout -from $inputs -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} cells]} {
      continue
    }
    foreach cell $cells {
      dict set found [get_full_name $cell] 1
    }
  }
  return [dict keys $found]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# One line a clock: registers, arrival range, mean and skew, and the port
# register farthest from the mean
proc report_clock_summary {label corners} {
  set ports [port_registers]
  foreach corner $corners {
    dict for {clock sinks} [clock_sinks $corner] {
      set values  [dict values $sinks]
      set average [mean $values]
      set worst   0.0
      set worst_name ""
      foreach name $ports {
        if {[dict exists $sinks $name]} {
          set off [expr {abs([dict get $sinks $name] - $average)}]
          if {$off > $worst} {
            set worst $off
            set worst_name $name
          }
        }
      }
      puts [format "clocks %-14s %-5s %-9s regs %5d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps  port off %5.1f %s" \
        $label $corner $clock [llength $values] [tcl::mathfunc::min {*}$values] $average \
        [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $worst $worst_name]
    }
  }
}
