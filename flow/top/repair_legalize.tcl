# ============================================================================
# repair_legalize.tcl : legalization reach for repair and clock tree steps
# ============================================================================

# The stock repair and clock tree steps legalize without DETAIL_PLACEMENT_ARGS.
# Their new buffers sit on wires across the tiles or in a full spine, so the
# default reach of 27 um fails (DPL-0036), and the placement stage's reach is
# passed on here under a name that the flow keeps in every stage.
if {[info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    stock_detailed_placement {*}$::env(TOP_LEGALIZE_ARGS) {*}$args
  }
}
