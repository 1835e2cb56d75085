# ============================================================================
# post_global_place.tcl : scan stitching, then unit regions dropped
# ============================================================================

source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# The unit regions cover the whole spine, and the legalizer keeps every cell
# outside a region that it does not belong to. Repair, tree and hold buffers
# then went to the channels and the die corners, about 40 um from their
# nets, so the regions are dropped once the units are placed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

utl::info FLW 41 "unit regions dropped"
