# ============================================================================
# session.tcl : a timing session on a top database, for one mode
# ============================================================================
# Shared by mode_repair.tcl (before routing) and eco.tcl (after routing).
# Reads both corners' libraries, the database SESSION_ODB and the layer
# resistances; the caller adds parasitics and the mode's constraints.

set project [file normalize [file join [file dirname [info script]] .. ..]]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tile    $::env(TILE_VIEWS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${process}_nldm_*.lib*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $tile/msched_tile_$corner.lib
}

read_db $::env(SESSION_ODB)
source [file join [file dirname [info script]] delay_cells.tcl]
source $::env(COMMON_DIR)/asap7_rc.tcl
source $::env(COMMON_DIR)/clock_report.tcl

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
  return $changed
}
