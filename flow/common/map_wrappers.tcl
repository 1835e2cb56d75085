# ============================================================================
# map_wrappers.tcl : Yosys hook mapping RTL wrappers to kit cells
# ============================================================================

# The slang frontend gives each wrapper instance a module of its own
# (clock_gate$msched_tile.u_cg), so every such module is retyped to the
# mapped wrapper of the same base name.
proc map_wrappers {} {
  set wrapper_file [file join $::env(COMMON_DIR) asap7_wrappers.v]
  set wrappers     {clock_gate clock_mux lockup_latch}

  set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
  read_verilog -overwrite $wrapper_file

  # Wrapper instances
  foreach module $modules {
    set base [lindex [split $module "\$"] 0]
    if {$base in $wrappers && $module ne $base} {
      chtype -map $module $base
    }
  }
  hierarchy -check -top $::env(DESIGN_NAME)

  # Synchronizer flops
  # Both stages carry keep, so that no pass merges a synchronizer with another
  # register on the same input or folds it into logic.
  foreach module $modules {
    if {[lindex [split $module "\$"] 0] eq "sync_2ff"} {
      setattr -set keep 1 "$module/t:*"
    }
  }
}

map_wrappers
