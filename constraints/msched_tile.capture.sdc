# ============================================================================
# msched_tile.capture.sdc : port-matching tile, scan capture mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tile pin carries a group clock of the top's sequencer. ring_clk is not
# defined, because the ring flops run on clk through the tile's clock mux.
set clk_period 5000

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test modes: the clock mux passes clk to the ring flops.
set_case_analysis 1 [get_ports test_mode]
# Capture: scan flops capture D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------
# The top's registers on the same group clock take 60% of the period outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set test_inputs  [get_ports {wld_* slot_start srst_n ring_srst_n ring_in_* scan_in[*]}]
set test_outputs [get_ports {pm_* ring_out_* scan_out[*]}]

set_input_delay  {*}$outside -max 3000 $test_inputs
set_input_delay  {*}$outside -min 0    $test_inputs
set_output_delay {*}$outside -max 3000 $test_outputs
set_output_delay {*}$outside -min 0    $test_outputs
