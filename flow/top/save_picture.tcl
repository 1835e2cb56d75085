# ============================================================================
# save_picture.tcl : top with its spine units highlighted
# ============================================================================

read_db $::env(PLACED_ODB)

# Wires are shown once the top is routed (PICTURE_WIRES=1)
if {![info exists ::env(PICTURE_WIRES)] || !$::env(PICTURE_WIRES)} {
  gui::set_display_controls "Nets/*" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true

# Units by instance name
set units {
  0 {u_clk_gen* u_rst_sync* u_ring_node* u_top_csr* u_slot_timer*}
  1 {gen_module*0*.u_* gen_module*4*.u_*}
  2 {gen_module*1*.u_* gen_module*5*.u_*}
  3 {u_mod_match*}
  4 {gen_module*2*.u_* gen_module*6*.u_*}
  5 {gen_module*3*.u_* gen_module*7*.u_*}
}
foreach {group patterns} $units {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}

# About 800 pixels over the die
set die        [[ord::get_db_block] getDieArea]
set width      [ord::dbu_to_microns [$die dx]]
set height     [ord::dbu_to_microns [$die dy]]
set resolution [expr {max($width, $height) / 800.0}]
set area       [list 0 0 $width $height]

save_image -area $area -resolution $resolution $::env(PICTURE)
