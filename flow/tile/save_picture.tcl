# ============================================================================
# save_picture.tcl : tile layout with its units highlighted
# ============================================================================

read_db [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : $::env(PLACED_ODB)}]

# Signal wires would hide the units, so only the clock nets are drawn.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Units by instance name
set units {
  0 {u_wt_store.g_staging*}
  1 {u_wt_store.g_matrix*}
  2 {g_grant*}
  3 {g_accept*}
  4 {u_match_ctl*}
  5 {u_ring_node* u_tile_csr*}
}
foreach {group patterns} $units {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
}

# About 800 pixels over the long side
set die        [[ord::get_db_block] getDieArea]
set height     [ord::dbu_to_microns [$die dy]]
set resolution [expr {$height / 800.0}]
set area       [list 0 0 [ord::dbu_to_microns [$die xMax]] $height]

save_image -area $area -resolution $resolution $::env(PICTURE)
