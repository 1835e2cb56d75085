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

# ----------------------------------------------------------------------------
# Ring inputs in the test modes
# ----------------------------------------------------------------------------
# In the test modes the ring ports are timed against clk, and the ring flops
# then arrive with the core tree, about 140 ps after the ring tree. The 5%
# derates on that longer latency widen the hold window at these inputs, so
# the flow repairs them to a minimum input delay 30 ps below the functional one.
set_input_delay {*}$ring_outside -min -30 [get_ports {ring_in_* ring_srst_n}]
