# ============================================================================
# view_model.tcl : boundary bounds and anchoring of a level's views
# ============================================================================
# Sourced by the view writers of both levels (flow/tile/write_views.tcl,
# flow/top/write_views.tcl) and by the model check (scripts/model_check.tcl),
# so that a model is written and checked against the same bounds.
#
# OpenSTA's write_timing_model sets the SDC's port delays and derates aside,
# keeps driving cells, input transitions and (in this build) port loads, and
# writes one table an arc: each clock-to-output arc is the latest arrival at
# the port (the late analysis, MinMax::max) plus the driver's load term, and
# each setup and hold constraint the largest over the paths from the pin. No
# arc has an index on the clock pin's transition. A fast view written so
# reads early paths out of the block late, which is optimistic for hold
# where the view is used. Each view is therefore written at bounds of its
# boundary that are pessimistic for the check that its corner serves, and
# anchored to its corner's analysis (write_anchored_model below): the fast
# view, which serves hold, to the early one, the slow and typical views,
# which serve setup, to the late one.

namespace eval view_model {
  # Bounds of each level's boundary by corner and port group (a bus name or
  # a scalar port, glob patterns, the first match standing): transitions in
  # ps and loads in fF.
  #   clock_arc   the clock ports' transition at which the clock-to-output
  #               arcs are anchored: the largest that the top gives at SS
  #               and TT (later arcs), the smallest at FF (earlier arcs);
  #   clock_check the clock ports' transition at which the setup and hold
  #               constraints are written: the smallest at SS and TT (larger
  #               setup), the largest at FF (larger hold);
  #   data        the other inputs' transition for those constraints: the
  #               largest at SS and TT, the smallest at FF;
  #   load        each output group's load at which its arcs are anchored:
  #               the largest at SS and TT, the smallest at FF. Away from it
  #               the table leaves out the port wire's share of the load's
  #               delay, which is then pessimistic.
  # The tile's bounds were taken from a reading of the routed top that
  # lacked most of the top's wire parasitics (run 026 record, sections 4 and
  # 8): on a whole reading most clock and load bounds hold, some data
  # bounds and two at FF do not. The model check measures the top again against them and fails
  # where the top leaves them. The top's stand for the specification's BUFx2 and 5 fF at
  # its ports. The level case is the model check's own test block
  # (tests/checks/model_case).
  variable bounds {
    tile {
      slow {
        clock_arc   {clk 60 ring_clk 35}
        clock_check {clk 25 ring_clk 22}
        data        {wld_* 50 slot_start 40 srst_n 150 ring_in_* 290 ring_srst_n 370
                     scan_en 65 scan_in 390 test_mode 820}
        load        {pm_match 7 pm_port 13 pm_valid 3 ring_out_* 35 scan_out 31}
      }
      typical {
        clock_arc   {clk 50 ring_clk 25}
        clock_check {clk 22 ring_clk 17}
        data        {wld_* 32 slot_start 25 srst_n 150 ring_in_* 225 ring_srst_n 365
                     scan_en 50 scan_in 390 test_mode 830}
        load        {pm_match 7 pm_port 13 pm_valid 3 ring_out_* 35 scan_out 31}
      }
      fast {
        clock_arc   {clk 20 ring_clk 13}
        clock_check {clk 45 ring_clk 20}
        data        {wld_* 8 slot_start 15 srst_n 15 ring_in_* 7 ring_srst_n 24
                     scan_en 23 scan_in 7 test_mode 330}
        load        {pm_match 0.8 pm_port 0.8 pm_valid 0.9 ring_out_* 5 scan_out 1.3}
      }
    }
    case {
      slow    {clock_arc {* 40} clock_check {* 15} data {* 30} load {* 8}}
      typical {clock_arc {* 30} clock_check {* 12} data {* 25} load {* 8}}
      fast    {clock_arc {* 10} clock_check {* 30} data {* 8} load {* 2}}
    }
    top {
      slow    {clock_arc {* 20} clock_check {* 20} data {* 20} load {* 5}}
      typical {clock_arc {* 15} clock_check {* 15} data {* 15} load {* 5}}
      fast    {clock_arc {* 10} clock_check {* 10} data {* 10} load {* 5}}
    }
  }
  variable project [file normalize [file join [file dirname [info script]] .. ..]]
}

# Port group of a port or pin name: the bus name, or the scalar name
proc view_model::group {name} {
  regsub {\[\d+\]$} [lindex [split $name /] end] {} group
  return $group
}

# A bound of a port group: level, corner, kind (clock_arc, clock_check, data,
# load), group. A group that no pattern matches stops the session.
proc view_model::bound {level corner kind group} {
  variable bounds
  foreach {pattern value} [dict get $bounds $level $corner $kind] {
    if {[string match $pattern $group]} {
      return $value
    }
  }
  utl::error FLW 122 "no $kind bound for $group of $level at $corner (flow/common/view_model.tcl)"
}

# Ports by group: {group {port ...} ...}, of inputs other than clock ports
# (data), of clock ports (clock) or of outputs (output)
proc view_model::port_groups {which} {
  set clock_ports [dict keys [clock_ports]]
  set ports {}
  switch $which {
    clock {
      set ports [lmap name $clock_ports {get_ports $name}]
    }
    data {
      foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
          lappend ports $port
        }
      }
    }
    output {
      set ports [all_outputs]
    }
  }
  set groups {}
  foreach port $ports {
    dict lappend groups [group [get_full_name $port]] [get_full_name $port]
  }
  return $groups
}

# SDC lines that set a level's inputs to a kind of bound at one corner:
# check (clock_check and data) or arc (clock_arc)
proc view_model::input_lines {level corner use} {
  set lines [list "# Bounds of $level at $corner for the [expr {$use eq "check" ? "setup and hold constraints" : "clock-to-output arcs"}] (flow/common/view_model.tcl)"]
  dict for {group ports} [port_groups clock] {
    lappend lines "set_input_transition [bound $level $corner clock_$use $group] \[get_ports {$ports}\]"
  }
  if {$use eq "check"} {
    dict for {group ports} [port_groups data] {
      lappend lines "set_input_transition [bound $level $corner data $group] \[get_ports {$ports}\]"
    }
  }
  return $lines
}

# Runs SDC lines such as input_lines gives, comment lines left out
proc view_model::apply {lines} {
  foreach line $lines {
    if {![string match "#*" $line]} {
      uplevel #0 $line
    }
  }
}

# Sets each output group's load bound; returns {port load ...}
proc view_model::set_loads {level corner} {
  set loads {}
  dict for {group ports} [port_groups output] {
    set value [bound $level $corner load $group]
    set_load $value [get_ports $ports]
    foreach port $ports {
      dict set loads $port $value
    }
  }
  return $loads
}

# SDC lines of a level's boundary for its writer at one corner (the bounds
# of the setup and hold constraints)
proc view_model::environment {level corner} {
  input_lines $level $corner check
}

# Source port of each clock: {port clock ...}
proc view_model::clock_ports {} {
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set found [get_full_name $source] [get_name $clock]
    }
  }
  return $found
}

# Arrival at an output port from a clock's rising edge, ps, or "" without a
# path: the latest (max) or earliest (min) over every path
proc view_model::arrival {clock port rf min_max} {
  set paths [find_timing_paths -path_delay $min_max -rise_from [get_clocks $clock] \
               -${rf}_to [get_ports $port] -unconstrained -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set points [get_property [lindex $paths 0] points]
  return [get_property [lindex $points end] arrival]
}

# Late and early clock-to-output arrivals of every output port, in the
# conditions that write_timing_model times them in (no derates, no input
# delays, so that only paths from the block's registers arrive clocked at
# the outputs): first as the writer timed them, with no load on the outputs,
# and then at the bounds of the arcs (clock_arc and each group's load). The
# view's constraints set no load. A load set once the block had been timed
# left its net without the SPEF's parasitics in trials (and set_load 0 did
# not undo an earlier set_load; run 026 record), so the parasitics are read
# again after the loads are set: annotate is the command that reads them.
# Writes one line a port, clock port and output transition to path,
# arrivals in ps ("-" where there is no path) and the load in fF:
# port clock_port rise|fall late early late_at_bounds early_at_bounds load
proc view_model::write_arrivals {path level corner annotate} {
  unset_timing_derate
  # Some input delays stand on a reference pin and can't be unset, so the
  # paths from the data inputs are set false instead
  set_false_path -from [concat {*}[lmap {group ports} [port_groups data] {get_ports $ports}]]
  set figures {}
  set loads {}
  foreach bounded {0 1} {
    if {$bounded} {
      apply [input_lines $level $corner arc]
      set loads [set_loads $level $corner]
      uplevel #0 $annotate
    }
    dict for {clock_port clock} [clock_ports] {
      foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach rf {rise fall} {
          foreach min_max {max min} {
            set value [arrival $clock $name $rf $min_max]
            dict lappend figures [list $name $clock_port $rf] \
              [expr {$value eq "" ? "-" : [format %.4f $value]}]
          }
        }
      }
    }
  }
  set out [open $path w]
  puts $out "# port clock_port transition late_ps early_ps late_at_bounds_ps early_at_bounds_ps load_ff"
  dict for {key values} $figures {
    if {[lsearch -exact -not $values "-"] >= 0} {
      puts $out [join [concat $key $values [dict get $loads [lindex $key 0]]] " "]
    }
  }
  close $out
}

# A view anchored to one analysis at the bounds of its arcs: the writer's
# model (writer_lib) with each clock-to-output table moved so that at the
# port's own load plus its group's load bound it reads the arrival that this
# session times there at the clock_arc transition, late for a slow or
# typical view and early for the fast one; the driver's load term between
# the table's points is kept (scripts/anchor_model.py). annotate reads the
# session's parasitics again.
proc view_model::write_anchored_model {writer_lib view_lib level corner annotate} {
  variable project
  set analysis [expr {$corner eq "fast" ? "early" : "late"}]
  set arrivals [file rootname $writer_lib].arrivals.txt
  write_arrivals $arrivals $level $corner $annotate
  if {[catch {exec python3 $project/scripts/anchor_model.py $writer_lib $arrivals $view_lib \
                --analysis $analysis} message]} {
    utl::error FLW 120 "anchored model of $writer_lib failed: $message"
  }
  utl::info FLW 121 $message
}
