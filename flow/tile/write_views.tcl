# ============================================================================
# write_views.tcl : placed-tile LEF abstract and Liberty model
# ============================================================================

# One corner a session, so that each model carries its own clock-to-output.
set corner  $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set project [file normalize [file join [file dirname [info script]] .. ..]]
set views   $::env(VIEWS_DIR)

file mkdir $views

# Liberty of one corner
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_*.lib*]] {
  read_liberty $lib
}

read_db $::env(PLACED_ODB)

# Functional constraints without driving cells
# write_timing_model counts a port's driving cell into every arc of the model,
# which the top would then add to its own drivers.
set sdc_in   [open $project/constraints/msched_tile.func.sdc]
set view_sdc $views/msched_tile.views.sdc
set sdc_out  [open $view_sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $view_sdc

source $::env(COMMON_DIR)/asap7_rc.tcl
estimate_parasitics -placement

# Views
write_timing_model -library_name msched_tile_$corner -cell_name msched_tile \
  $views/msched_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/msched_tile.lef
}
