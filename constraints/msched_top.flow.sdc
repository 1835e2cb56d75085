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

# scan_en changes only while clk is stopped low for 2 ns, and the testbench
# fails any clk edge within 2 ns of a change. Its own paths across the die
# are therefore not repaired, which would otherwise buffer a static net for a
# 1.1 ns budget. The sign-off constraints hold scan_en constant in each mode.
set_false_path -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Report ports' hold, with margin
# ----------------------------------------------------------------------------
# The report ports' budgets follow the clock's mean arrival through a
# reference pin, whose early arrival launches the port while the receiving
# register captures on its own late arrival, with no common-path credit
# across the port. Run 014's sign-off found -54.2 ps of hold there (SS) after
# a flow whose estimate on the built tree was +7.5 ps. The flow repairs these
# ports against a launch 70 ps earlier than sign-off's; setup is unchanged.
set_input_delay {*}$core_outside -min -70 $report_ports
