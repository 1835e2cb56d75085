# ============================================================================
# report_placed.tcl : setup and hold of a placed database by unit
# ============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Libraries of both corners
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty -corner slow $lib
}
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_FF_nldm_*.lib*]] {
  read_liberty -corner fast $lib
}
foreach lib [split [expr {[info exists ::env(EXTRA_LIBS_SLOW)] ? $::env(EXTRA_LIBS_SLOW) : ""}]] {
  if {$lib ne ""} { read_liberty -corner slow $lib }
}
foreach lib [split [expr {[info exists ::env(EXTRA_LIBS_FAST)] ? $::env(EXTRA_LIBS_FAST) : ""}]] {
  if {$lib ne ""} { read_liberty -corner fast $lib }
}

# Design and parasitics
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(COMMON_DIR)/asap7_rc.tcl
estimate_parasitics -placement

# Summary
puts "SDC $::env(SDC)"
report_tns -digits 2
report_wns -digits 2
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
check_setup -verbose

# Endpoints near the worst, by start and end unit
proc unit_of {name} {
  regsub -all {\\} $name {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  if {![string match *.* $name] && ![string match u_* $name]} {
    return "port:$name"
  }
  return $name
}

set window $::env(WINDOW)
set counts [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 40000 -endpoint_path_count 1 -slack_max $window] {
  set slack [get_property $path slack]
  set key "[unit_of [get_full_name [get_property $path startpoint]]] -> [unit_of [get_full_name [get_property $path endpoint]]]"
  dict incr counts $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
puts "endpoints within $window ps, by start unit -> end unit (count, worst slack ps)"
foreach key [lsort -command {apply {{a b} {upvar worst w; expr {[dict get $w $a] < [dict get $w $b] ? -1 : 1}}}} [dict keys $counts]] {
  puts [format "  %-60s %5d %8.1f" $key [dict get $counts $key] [dict get $worst $key]]
}
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
