# ============================================================================
# write_views.tcl : tile abstract, Liberty model, netlist and SPEF
# ============================================================================

# One corner a session, so that each model carries its own clock-to-output.
set corner  $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set project [file normalize [file join [file dirname [info script]] .. ..]]
set views   $::env(VIEWS_DIR)
set odb     [expr {[info exists ::env(VIEW_ODB)] ? $::env(VIEW_ODB) : $::env(PLACED_ODB)}]

file mkdir $views

# Liberty of one corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_*.lib*]] {
  read_liberty $lib
}

read_db $odb
source $::env(COMMON_DIR)/asap7_rc.tcl

# Parasitics
# A routed tile is extracted. A placed one has no wires and gets estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/msched_tile_$corner.spef
  read_spef $views/msched_tile_$corner.spef
} else {
  estimate_parasitics -placement
}

# Functional constraints without driving cells or mode
# write_timing_model counts a port's driving cell into every arc of the model,
# which the top would then add to its own drivers. test_mode and scan_en are
# left free, so that one view carries the scan arcs and the ring ports'
# test-mode arcs as well as the functional ones, for all three modes of the top.
# The output loads are left out too: write_timing_model kept the SDC's 5 fF
# in every clock-to-output arc, whose table then adds the user's load again
# (run 026 record). In place of the driving cells, the ports get the input
# transitions of the
# boundary environment (flow/common/view_model.tcl), which the model check
# times the netlist in too. Each corner's view has its own constraint file.
source $::env(COMMON_DIR)/view_model.tcl
set sdc_in   [open $project/constraints/msched_tile.func.sdc]
set view_sdc $views/msched_tile_$corner.views.sdc
set sdc_out  [open $view_sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {[string match "set_driving_cell *" $line] || [string match "set_load *" $line]} {
    continue
  }
  if {[regexp {^set_case_analysis .*(test_mode|scan_en)} $line]} {
    continue
  }
  puts $sdc_out $line
}
puts $sdc_out "set_input_delay {*}\$outside -max 667 \[get_ports {test_mode scan_en}\]"
puts $sdc_out "set_input_delay {*}\$outside -min 0   \[get_ports {test_mode scan_en}\]"
close $sdc_in
close $sdc_out

# The model carries the tile's own clock latency once the tree is built.
set ::clock_tree_built $routed
read_sdc $view_sdc
set sdc_out [open $view_sdc a]
set lines [view_model::environment tile $corner]
puts $sdc_out [join $lines "\n"]
view_model::apply $lines
close $sdc_out

# Views
# The writer's models and the arrivals stay in WRITER_DIR (views/writer by
# default) for the record. Each view is anchored to its corner's analysis at
# the stated load: the fast view, which serves hold, to the early one, the
# slow and typical views to the late one.
set writer [expr {[info exists ::env(WRITER_DIR)] ? $::env(WRITER_DIR) : "$views/writer"}]
file mkdir $writer
set model $writer/msched_tile_$corner.lib
write_timing_model -library_name msched_tile_$corner -cell_name msched_tile $model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/msched_tile.lef
  write_verilog $views/msched_tile.v
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
view_model::write_anchored_model $model $views/msched_tile_$corner.lib tile $corner \
  [expr {$routed ? [list read_spef $views/msched_tile_$corner.spef] : "estimate_parasitics -placement"}]
