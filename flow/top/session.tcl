# ============================================================================
# session.tcl : a timing session on a top database, for one mode
# ============================================================================
# Shared by mode_repair.tcl (before routing) and eco.tcl (after routing).
# Reads the libraries of the corners in SESSION_CORNERS (slow, fast or both;
# both when unset), the database SESSION_ODB and the layer resistances; the
# caller adds parasitics and the mode's constraints.
#
# A test mode's group clocks are generated behind the sequencer flops. With
# two corners in one session, OpenSTA can mix the corners in a generated
# clock's latency, so the test modes are repaired one corner a session, as
# sign-off times them. (Run 015's gap between the capture session, +14.6 ps,
# and sign-off, -35.3 ps, came from ideal clocks in the test-mode sessions,
# found in run 016; the callers now propagate the clocks.)

set project [file normalize [file join [file dirname [info script]] .. ..]]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tile    $::env(TILE_VIEWS)
set session_corners [expr {[info exists ::env(SESSION_CORNERS)] ? $::env(SESSION_CORNERS) : {slow fast}}]
set corner_process  [dict create slow SS fast FF]
if {![llength $session_corners]} {
  utl::error FLW 120 "SESSION_CORNERS is empty"
}
foreach corner $session_corners {
  if {![dict exists $corner_process $corner]} {
    utl::error FLW 121 "SESSION_CORNERS names $corner, not slow or fast"
  }
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$session_corners
foreach corner $session_corners {
  set process [dict get $corner_process $corner]
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_*.lib*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $tile/msched_tile_$corner.lib
}
puts "session: corners $session_corners"

read_db $::env(SESSION_ODB)
source [file join [file dirname [info script]] delay_cells.tcl]
source $::env(COMMON_DIR)/asap7_rc.tcl
source $::env(COMMON_DIR)/clock_report.tcl

# Reads the constraints of a mode on the built tree, with every clock that is
# not virtual propagated. The functional constraints propagate them through
# their reference-pin port budgets, the test modes' constraints do not: run
# 016's first sessions timed shift and capture on ideal clocks, and sign-off
# found capture hold missed by 63.0 ps at SS.
proc read_mode_constraints {mode} {
  set ::clock_tree_built 1
  read_sdc $::project/constraints/msched_top.$mode.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  # Capture hold from the tiles of groups 1 to 3 into the top's group 0
  # registers reads worse in flat timing than through the tile views. On run
  # 016's routed top, u_tile1/pm_port[25] into its grant formatter had -18.9 ps
  # flat and +12.7 ps in this session at FF, so those clock pairs are repaired
  # with 35 ps more hold uncertainty than the SDC's 10 ps.
  if {$mode eq "capture"} {
    foreach group {1 2 3} {
      set_clock_uncertainty -hold 45 -from [get_clocks scan_clk$group] -to [get_clocks scan_clk0]
    }
  }
}

# {instance master} of every cell, before the session's edits
proc session_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes the cells that are new or resized since session_masters gave
# old_masters, with every other placed cell held in place; returns them
proc legalize_changed {old_masters} {
  set locked  {}
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $changed]} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # No new or resized cell may stand where the global route's keep-outs beside
  # the tiles (pre_route.tcl) took M3 away, since its pins could not be reached
  set keep_outs {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M3"} {
      lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst $changed {
    set box [$inst getBBox]
    foreach area $keep_outs {
      lassign $area ax0 ay0 ax1 ay1
      if {[$box xMax] > $ax0 && [$box xMin] < $ax1 && [$box yMax] > $ay0 && [$box yMin] < $ay1} {
        utl::error FLW 122 "[$inst getName] was legalized into a keep-out without M3 beside the tiles"
      }
    }
  }
  return $changed
}
