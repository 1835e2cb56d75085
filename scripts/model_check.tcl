# ============================================================================
# model_check.tcl : boundary timing of a level, on its netlist or its model
# ============================================================================
# One session a level, corner and side; scripts/model_check.py runs it twice
# (netlist and model) and compares. Both sides are timed the same way:
#   - the Liberty of the corner (and, for the top's netlist, the tile's view
#     of that corner);
#   - the netlist with its SPEF of the corner, or a wrapper around one
#     instance of the level's Liberty model;
#   - the check constraints that model_check.py writes from the view's own
#     constraint file: its clocks, case analysis, exceptions and boundary
#     environment (input transitions), without its port delays and loads;
#   - no derates and no clock uncertainty, since write_timing_model sets the
#     derates aside and the model's user applies both to the model as to any
#     cell; every clock in an asynchronous group of its own;
#   - the bounds of flow/common/view_model.tcl: outputs timed at the clock
#     ports' clock_arc transition and each output group's load, inputs at the
#     clock_check and data transitions.
# Output: CSV lines kind,port,clock,transition,value_ps,pin
#   out_late / out_early: arrival at an output from its clock's rising edge
#     at the block's clock pin, over every register path;
#   setup / hold: the constraint at an input pin against a clock: with the
#     input's arrival a at the pin and the check's slack S, setup is
#     T - S - a and hold is a - S (T the clock's period).
# Environment: CHECK_SIDE (netlist|model), CHECK_LEVEL (tile|top),
# CHECK_DESIGN, CHECK_CORNER (slow|typical|fast), CHECK_VIEWS (hand-off folder),
# CHECK_SDC, CHECK_WRAPPER (model side), CHECK_OUT, CHECK_BOUNDS_OUT (top),
# CHECK_INPUT_PINS (inputs timed pin by pin; the rest by group's worst pin),
# PLATFORM_DIR.

set side    $::env(CHECK_SIDE)
set level   $::env(CHECK_LEVEL)
set corner  $::env(CHECK_CORNER)
set views   $::env(CHECK_VIEWS)
set design  $::env(CHECK_DESIGN)
set process [dict get {slow SS typical TT fast FF} $corner]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_*.lib*]] {
  read_liberty $lib
}

proc need {path} {
  if {![file exists $path]} {
    puts "MODEL_CHECK ERROR missing file $path"
    exit 2
  }
  return $path
}

# OpenROAD's database network, as the flow and sign-off read a layout: an
# output port's load then adds to its net's parasitics, which OpenSTA's own
# Verilog network left out in a trial (run 026 record)
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
if {$side eq "netlist"} {
  if {$level eq "top"} {
    read_lef [need $views/msched_tile/msched_tile.lef]
    read_liberty [need $views/msched_tile/msched_tile_$corner.lib]
  }
  read_verilog [need $views/$design/$design.v]
  link_design $design
  read_spef [need $views/$design/${design}_$corner.spef]
} else {
  read_lef [need $views/$design/$design.lef]
  read_liberty [need $views/$design/${design}_$corner.lib]
  read_verilog [need $::env(CHECK_WRAPPER)]
  link_design ${design}_check
}

source [file join [file dirname [file normalize [info script]]] .. flow common view_model.tcl]

set ::clock_tree_built 1
read_sdc [need $::env(CHECK_SDC)]
# The views' constraints propagate every clock once the tree is built (the
# sign-off helper that they source does so); that helper is left out here
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
# Outputs at the bounds of the clock-to-output arcs: the clock ports'
# clock_arc transition and each output group's load, set before the block is
# timed (a load set later left its net without parasitics in a trial)
view_model::apply [view_model::input_lines $level $corner arc]
view_model::set_loads $level $corner

set groups {}
foreach clock [all_clocks] {
  lappend groups -group [list [get_name $clock]]
}
if {[llength [all_clocks]] > 1} {
  set_clock_groups -asynchronous {*}$groups
}
foreach clock [all_clocks] {
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

set out [open $::env(CHECK_OUT) w]
puts $out "kind,port,clock,transition,value_ps,pin"

proc last_arrival {path_end} {
  get_property [lindex [get_property $path_end points] end] arrival
}

# Outputs, with no input delays: only the block's registers launch
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach {min_max kind} {max out_late min out_early} {
      foreach path_end [find_timing_paths -path_delay $min_max -${rf}_to $port \
                          -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_name [get_property $path_end startpoint_clock]]
        puts $out [format "%s,%s,%s,%s,%.4f,%s" $kind $name $clock $rf [last_arrival $path_end] $name]
      }
    }
  }
}

# Inputs at the bounds of the constraints: clock_check and data transitions
view_model::apply [view_model::input_lines $level $corner check]

# Inputs: zero input delay from every clock's rising edge, by group (bus
# name or scalar port)
set group_pins [view_model::port_groups data]
set data_inputs [get_ports [concat {*}[dict values $group_pins]]]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
}
set by_pin [expr {$::env(CHECK_INPUT_PINS) eq "all"}]

proc input_checks {out from_ports clock rf} {
  set period [get_property [get_clocks $clock] period]
  foreach {min_max kind} {max setup min hold} {
    foreach path_end [find_timing_paths -path_delay $min_max -${rf}_from $from_ports \
                        -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
      set points [get_property $path_end points]
      set first  [lindex $points 0]
      set pin    [get_full_name [get_property $first pin]]
      set a      [get_property $first arrival]
      set slack  [get_property $path_end slack]
      if {$kind eq "setup"} {
        set value [expr {$period - $slack - $a}]
      } else {
        set value [expr {$a - $slack}]
      }
      set port [expr {[llength $from_ports] == 1 ? $pin : [view_model::group $pin]}]
      puts $out [format "%s,%s,%s,%s,%.4f,%s" $kind $port $clock $rf $value $pin]
    }
  }
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach rf {rise fall} {
    dict for {group ports} $group_pins {
      if {$by_pin} {
        foreach port $ports {
          input_checks $out [get_ports $port] $clock_name $rf
        }
      } else {
        input_checks $out [get_ports $ports] $clock_name $rf
      }
    }
  }
}
close $out

# The top's boundary of each tile, against the tile's bounds: the extreme
# transition at the tiles' pins of each input group and the capacitance of
# each output group's nets (which the check reduces by the tile pin's own)
if {$side eq "netlist" && $level eq "top"} {
  set out [open $::env(CHECK_BOUNDS_OUT) w]
  puts $out "group,direction,kind,measured_min,measured_max,bound,pin_min,pin_max"
  set found {}
  foreach inst [get_cells -filter "ref_name == msched_tile" *] {
    foreach pin [get_pins -of_objects $inst] {
      set group [view_model::group [get_property $pin lib_pin_name]]
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set low  [get_property $pin slew_min]
        set high [get_property $pin slew_max]
      } else {
        set net  [get_nets -of_objects $pin]
        set low  [expr {[$net capacitance [sta::cmd_scene] min] * 1e15}]
        set high [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
      }
      dict lappend found [list $group $direction] [list $low $high [get_full_name $pin]]
    }
  }
  dict for {key entries} $found {
    lassign $key group direction
    set low  [lindex [lsort -real -index 0 $entries] 0]
    set high [lindex [lsort -real -index 1 $entries] end]
    if {$direction eq "input" && $group in {clk ring_clk}} {
      set kinds {clock_arc clock_check}
    } elseif {$direction eq "input"} {
      set kinds {data}
    } else {
      set kinds {load}
    }
    foreach kind $kinds {
      puts $out [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s" $group $direction $kind [lindex $low 0] [lindex $high 1] \
                   [view_model::bound tile $corner $kind $group] [lindex $low 2] [lindex $high 2]]
    }
  }
  close $out
}
puts "MODEL_CHECK DONE $side $level $corner"
