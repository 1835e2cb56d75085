# ============================================================================
# final_abstract.tcl : the routed top's database on the tile's own abstract
# ============================================================================
# The top is placed and routed against a copy of the tile abstract without
# its M6 obstruction, which stands as an M6 blockage of the block over each
# tile instead (flow/top/tile_route_view.py, pre_route.tcl). The final
# database is read again from the ECO's DEF with the tile's own abstract, so
# that it carries the LEF that the tile hands over.

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(TILE_LEF)] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster msched_tile]
set obstructions 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M6"} {
    incr obstructions
  }
}
if {$obstructions == 0} {
  utl::error FLW 80 "msched_tile from $::env(TILE_LEF) has no M6 obstruction"
}
set tiles 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $master} {
    incr tiles
  }
}
if {$tiles != 8} {
  utl::error FLW 81 "$tiles tiles in $::env(FINAL_DEF), expected 8"
}
utl::info FLW 82 "$tiles tiles on [file tail $::env(TILE_LEF)] ($obstructions M6 obstructions)"
write_db $::env(FINAL_ODB)
