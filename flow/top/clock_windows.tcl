# ============================================================================
# clock_windows.tcl : register arrival windows of the routed top, per clock
# ============================================================================
# The flat clock check (scripts/clock_tree.tcl) judges each clock's skew over
# the registers of the top and of all eight tiles. A session on the top sees
# the tiles as timing views, so a tile's registers are its clock pin's
# arrival plus the tile's own tree from the pin: the earliest, mean and
# latest of flow/tile's msched_tile.pin_latency (report_clocks.tcl).
#
# Sourced by eco.tcl, whose clock session delays tile clock pins until every
# clock's window is within the aim, and run as a session of its own for each
# test mode (WINDOWS_MODE, WINDOWS_FILE), whose windows the clock session
# reads, since a session times one mode.

namespace eval windows {
  # Reads "clk MIN MEAN MAX" of the tile's pin latency file
  proc pin_latency {file} {
    if {![file readable $file]} {
      utl::error FLW 140 "no tile pin latency file '$file'"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [split [string trim $text] "\n"] {
      if {[llength $line] == 4 && [lindex $line 0] eq "clk" &&
          [string is double -strict [lindex $line 1]] && [string is double -strict [lindex $line 3]]} {
        return [list [lindex $line 1] [lindex $line 3]]
      }
    }
    utl::error FLW 141 "no clk line of four fields in $file"
  }

  # {clock {top {MIN MAX} pins {TILE ARRIVAL ...}}} at SS, in ps. The clock
  # sequencer's registers are left out, as in the flat clock check.
  proc measure {} {
    set found [dict create]
    dict for {clock sinks} [clock_sinks slow] {
      set times {}
      dict for {name time} $sinks {
        if {![string match u_tile* $name] && ![string match u_clk_gen/* $name]} {
          lappend times $time
        }
      }
      if {[llength $times]} {
        dict set found $clock top [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      }
    }
    foreach pin [get_pins u_tile*/clk] {
      set tile [get_full_name [get_cells -of_objects $pin]]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      dict for {clock corners} $arrival {
        if {[dict exists $corners slow]} {
          dict set found $clock pins $tile [expr {[dict get $corners slow] * 1e12}]
        }
      }
    }
    return $found
  }

  proc save {found file} {
    set channel [open $file w]
    dict for {clock entry} $found {
      if {[dict exists $entry top]} {
        puts $channel "top $clock [join [lmap value [dict get $entry top] {format %.1f $value}]]"
      }
      if {[dict exists $entry pins]} {
        dict for {tile arrival} [dict get $entry pins] {
          puts $channel [format "pin %s %s %.1f" $clock $tile $arrival]
        }
      }
    }
    close $channel
  }

  proc load {file} {
    if {![file readable $file]} {
      utl::error FLW 142 "no clock window file '$file'"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found [dict create]
    foreach line [split [string trim $text] "\n"] {
      if {[lindex $line 0] eq "top" && [llength $line] == 4} {
        dict set found [lindex $line 1] top [lrange $line 2 3]
      } elseif {[lindex $line 0] eq "pin" && [llength $line] == 4} {
        dict set found [lindex $line 1] pins [lindex $line 2] [lindex $line 3]
      } else {
        utl::error FLW 143 "line not understood in $file: $line"
      }
    }
    return $found
  }

  # Windows {OWNER MIN MAX} of one clock, each tile moved by its delay
  proc spans {entry latency delays} {
    lassign $latency early late
    set spans {}
    if {[dict exists $entry top]} {
      lappend spans [concat top [dict get $entry top]]
    }
    if {[dict exists $entry pins]} {
      dict for {tile arrival} [dict get $entry pins] {
        set moved [expr {$arrival + [dict get $delays $tile]}]
        lappend spans [list $tile [expr {$moved + $early}] [expr {$moved + $late}]]
      }
    }
    return $spans
  }

  proc span_range {spans} {
    list [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 1}]] \
         [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 2}]]
  }
}

# A session of its own: one test mode at SS on the ECO's extraction
if {[info exists ::env(WINDOWS_FILE)]} {
  source [file join [file dirname [info script]] session.tcl]
  if {$session_corners ne "slow"} {
    utl::error FLW 144 "clock windows are measured at SS alone, not $session_corners"
  }
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_mode_constraints $::env(WINDOWS_MODE)
  set found [windows::measure]
  if {![dict size $found]} {
    utl::error FLW 145 "no clock reaches a register in $::env(WINDOWS_MODE) mode"
  }
  windows::save $found $::env(WINDOWS_FILE)
  puts "clock windows: $::env(WINDOWS_MODE) written to $::env(WINDOWS_FILE)"
}
