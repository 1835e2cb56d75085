# ============================================================================
# msched_top.flow.sdc : functional constraints for the layout flow
# ============================================================================

source $::env(CONSTRAINTS_DIR)/msched_top.func.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en is left free in the flow, so that the top's scan links and the
# links into u_tile0 are timed and repaired with the functional paths.
# test_mode stays at 0, so the group clocks are all clk as in the functional
# mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 555 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0   [get_ports scan_en]
