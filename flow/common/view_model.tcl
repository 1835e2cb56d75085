# ============================================================================
# view_model.tcl : boundary environment and early model of a level's views
# ============================================================================
# Sourced by the view writers of both levels (flow/tile/write_views.tcl,
# flow/top/write_views.tcl) and by the model check (scripts/model_check.tcl),
# so that a model is written and checked in the same environment.
#
# OpenSTA's write_timing_model sets the SDC's port delays and derates aside,
# keeps driving cells, input transitions and (in this build) port loads, and
# writes one
# table an arc: each clock-to-output arc is the latest arrival at the port
# (the late analysis, MinMax::max), and each setup and hold constraint the
# largest over the paths from the pin. A fast view written so reads early
# paths out of the block late, which is optimistic for hold where the view is
# used. Each view is therefore anchored to its corner's analysis
# (write_anchored_model below): the fast view to the early one, the slow and
# typical views to the late one.

namespace eval view_model {
  # Input transitions at the block's pins, ps, by level and corner: a clock
  # port's and every other input's. They stand for the top's drivers at the
  # tile's pins and the specification's BUFx2 at the top's ports; the
  # integration notes give the spread that the routed top measures.
  variable transition {
    tile {slow {clock 25 data 40} typical {clock 20 data 30} fast {clock 15 data 20}}
    top  {slow {clock 20 data 20} typical {clock 15 data 15} fast {clock 10 data 10}}
  }
  # Load on every output, fF: the specification's port load and the tile's
  # own sign-off load
  variable load 5.0
  variable project [file normalize [file join [file dirname [info script]] .. ..]]
}

# SDC lines of a level's boundary environment at one corner
proc view_model::environment {level corner} {
  variable transition
  set values [dict get $transition $level $corner]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set lines {}
  lappend lines "# Boundary environment of $level at $corner (flow/common/view_model.tcl)"
  lappend lines "set_input_transition [dict get $values clock] \[get_ports {[lsort -unique $clock_ports]}\]"
  set data {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data [get_full_name $port]
    }
  }
  lappend lines "set_input_transition [dict get $values data] \[get_ports {$data}\]"
  return $lines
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
# the outputs), with no load on the outputs and with the stated load. The
# view's constraints set no load. A load set once the block had been timed
# left its net without the SPEF's parasitics in trials (and set_load 0 did
# not undo an earlier set_load; run 026 record), so the parasitics are read
# again after the load is set: annotate is the command that reads them.
# Writes one line a port, clock port and output transition to path,
# arrivals in ps ("-" where there is no path):
# port clock_port rise|fall late early late_at_load early_at_load
proc view_model::write_arrivals {path annotate} {
  variable load
  unset_timing_derate
  # Some input delays stand on a reference pin and can't be unset, so the
  # paths from the data inputs are set false instead
  set clock_ports [dict keys [clock_ports]]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_inputs $port
    }
  }
  set_false_path -from $data_inputs
  set figures {}
  foreach loaded {0 1} {
    if {$loaded} {
      set_load $load [all_outputs]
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
  puts $out "# port clock_port transition late_ps early_ps late_at_${load}fF_ps early_at_${load}fF_ps"
  dict for {key values} $figures {
    if {[lsearch -exact -not $values "-"] >= 0} {
      puts $out [join [concat $key $values] " "]
    }
  }
  close $out
}

# A view anchored to one analysis at the stated load: the writer's model
# (writer_lib) with each clock-to-output table moved so that at the port's
# own load plus the stated load it reads the arrival that this session times
# there, late for a slow or typical view and early for the fast one; the
# driver's load term between the table's points is kept
# (scripts/anchor_model.py). annotate reads the session's parasitics again.
proc view_model::write_anchored_model {writer_lib view_lib analysis annotate} {
  variable project
  variable load
  set arrivals [file rootname $writer_lib].arrivals.txt
  write_arrivals $arrivals $annotate
  if {[catch {exec python3 $project/scripts/anchor_model.py $writer_lib $arrivals $view_lib \
                --analysis $analysis --load $load} message]} {
    utl::error FLW 120 "anchored model of $writer_lib failed: $message"
  }
  utl::info FLW 121 $message
}
