# ============================================================================
# write_views.tcl : Liberty views of the model check's test block
# ============================================================================
# The steps of flow/tile/write_views.tcl on small_block, from its netlist and
# hand-written SPEF: one corner a session, the view constraints without
# driving cells and loads, the bounds of the level case
# (flow/common/view_model.tcl), and each
# view anchored to its corner's analysis. Environment: VIEW_CORNER, VIEWS_DIR,
# PLATFORM_DIR, COMMON_DIR.

set corner  $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set here    [file dirname [file normalize [info script]]]
set views   $::env(VIEWS_DIR)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_*.lib*]] {
  read_liberty $lib
}
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $here/small_block.v
link_design small_block
read_spef $here/small_block.spef

source $::env(COMMON_DIR)/view_model.tcl
set view_sdc $views/small_block_$corner.views.sdc
file copy -force $here/small_block.sdc $view_sdc
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set sdc_out [open $view_sdc a]
puts $sdc_out "set_propagated_clock \[all_clocks\]"
set lines [view_model::environment case $corner]
puts $sdc_out [join $lines "\n"]
view_model::apply $lines
close $sdc_out

file mkdir $views/writer
set model $views/writer/small_block_$corner.lib
write_timing_model -library_name small_block_$corner -cell_name small_block $model
view_model::write_anchored_model $model $views/small_block_$corner.lib case $corner \
  [list read_spef $here/small_block.spef]
