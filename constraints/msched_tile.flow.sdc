# ============================================================================
# msched_tile.flow.sdc : functional constraints for the layout flow
# ============================================================================

source $::env(CONSTRAINTS_DIR)/msched_tile.func.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is left free in the flow, so that the SI paths of the scan flops are
# timed and repaired with the functional ones. test_mode stays at 0, because
# with it free clk reaches the ring flops through the clock mux and the ring
# inputs would be timed against the clk crossing bound.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$outside -max 667 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]
