# ============================================================================
# repair_legalize.tcl : legalization reach for the post-place repair step
# ============================================================================

# The stock repair step legalizes without DETAIL_PLACEMENT_ARGS. Its new
# buffers sit on wires across the tiles or in a full spine, so the default
# reach of 27 um fails, and the configured reach is passed on here.
if {[info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    stock_detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS) {*}$args
  }
}
