# ============================================================================
# msched_tile.func.sdc : port-matching tile, functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period  1111
set ring_period 10000

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the ring flops take ring_clk through the tile's clock mux.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops capture D and the clock gates follow their enables.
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
# The top's forwarding and result registers take 60% of the period outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set core_inputs  [get_ports {wld_* slot_start srst_n scan_in[*]}]
set core_outputs [get_ports {pm_* scan_out[*]}]

set_input_delay  {*}$outside -max 667 $core_inputs
set_input_delay  {*}$outside -min 0   $core_inputs
set_output_delay {*}$outside -max 667 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

# ----------------------------------------------------------------------------
# ring_clk ports
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]

set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# The ring reset comes from a ring_clk register in the top, with 60% outside.
set_input_delay  {*}$ring_outside -max 6000 [get_ports ring_srst_n]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_srst_n]

# ----------------------------------------------------------------------------
# clk and ring_clk crossings
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Toggles cross through two-flop synchronizers,
# and the data they qualify is stable for at least a slot when it is loaded,
# so each crossing keeps a bound of one clk period without clock latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same crossings, other direction (status snapshot and acknowledge toggle).
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is not checked between asynchronous clocks. The bounds above remain.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same, other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
