# ============================================================================
# report_clocks.tcl : insertion delay and skew of one mode and corner
# ============================================================================

set corner  $::env(VIEW_CORNER)
set mode    $::env(CLOCK_MODE)
set process [dict get {slow SS fast FF} $corner]
set project [file normalize [file join [file dirname [info script]] .. ..]]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_*.lib*]] {
  read_liberty $lib
}

read_db $::env(CLOCK_ODB)
source $::env(COMMON_DIR)/asap7_rc.tcl
read_spef $::env(CLOCK_SPEF)

set ::clock_tree_built 1
read_sdc $project/constraints/msched_tile.$mode.sdc

# A session with one corner names it default
source $::env(COMMON_DIR)/clock_report.tcl
report_clock_summary $mode/$corner default

# Mean arrivals for the top's clock trunks, which balance the tile's clock
# pins against the top's registers (flow/top/cts.tcl)
if {[info exists ::env(LATENCY_FILE)]} {
  set sinks [clock_sinks default]
  set lines {}
  foreach clock {clk ring_clk} {
    if {![dict exists $sinks $clock] || [dict size [dict get $sinks $clock]] == 0} {
      utl::error FLW 132 "no $clock register arrival for $::env(LATENCY_FILE)"
    }
    lappend lines [format "%s %.1f" $clock [mean [dict values [dict get $sinks $clock]]]]
  }
  set out [open $::env(LATENCY_FILE) w]
  puts $out [join $lines "\n"]
  close $out
}
