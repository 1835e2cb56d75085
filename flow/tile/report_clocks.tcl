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

# Clock arrivals from the tile's clock pins, for the top's ECO, which moves
# each tile's registers by delaying its pins (flow/top/eco.tcl). The tile's
# SDC drives every input from a BUFx2, whose delay (about 33 ps at SS on clk)
# the figures above include, although the top drives the pins from its
# BUFx16f feeders and counts their delay in the pin's arrival. Here each
# clock pin is driven from a BUFx16f instead, and the registers' earliest,
# mean and latest arrival are written. On run 029's routed top, u_tile0's
# pin at 243.0 ps plus these figures (179.8, 201.5 and 224.3 ps) gave 422.8,
# 444.5 and 467.3 ps, where the flat clock check read 422.5, 444.3 and 467.0.
if {[info exists ::env(PIN_LATENCY_FILE)]} {
  foreach clock {clk ring_clk} {
    set_driving_cell -lib_cell BUFx16f_ASAP7_75t_L -pin Y [get_ports $clock]
  }
  set sinks [clock_sinks default]
  set lines {}
  foreach clock {clk ring_clk} {
    if {![dict exists $sinks $clock] || [dict size [dict get $sinks $clock]] == 0} {
      utl::error FLW 137 "no $clock register arrival for $::env(PIN_LATENCY_FILE)"
    }
    set values [dict values [dict get $sinks $clock]]
    lappend lines [format "%s %.1f %.1f %.1f" $clock \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
  set out [open $::env(PIN_LATENCY_FILE) w]
  puts $out [join $lines "\n"]
  close $out
}
