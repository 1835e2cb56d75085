# ============================================================================
# msched_top.func.sdc : functional mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

set core_period 1111
set ring_period 10000

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the group clock muxes pass clk and the scan muxes are closed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold  10 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Report streams
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]
set report_ports [get_ports {rpt_valid* rpt_sof* rpt_data*}]
set_input_delay {*}$core_outside -max 555 $report_ports
set_input_delay {*}$core_outside -min 0   $report_ports

# ----------------------------------------------------------------------------
# Grant streams
# ----------------------------------------------------------------------------

set grant_ports [get_ports {gnt_valid* gnt_sof* gnt_data*}]
set_output_delay {*}$core_outside -max 445 $grant_ports
set_output_delay {*}$core_outside -min 0   $grant_ports

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# scan_in is ignored while scan_en is low. It takes the report budget so that
# no input is left without a delay.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_outside -max 555 $scan_inputs
set_input_delay {*}$core_outside -min 0   $scan_inputs

# scan_out is held low by the tiles while test_mode is low. It takes the grant
# budget, because the tile views carry its arcs from clk for the test modes.
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_outside -max 445 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous at the pin and meets the two-flop synchronizer, so
# only a wire bound is kept: one core period from the west edge.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# No hold relation exists to an asynchronous pin.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous at the pin and meets the ring-domain
# synchronizer, bounded like rst_n.
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $core_period
# No hold relation exists to an asynchronous pin.
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Configuration words cross from the ring to the core behind a toggled flag
# that takes two synchronizer stages, so the data must settle within one core
# period to be stable when the flag is seen.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
# The ring and core clocks are asynchronous, so hold is not defined.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Snapshot words and the acknowledge cross from the core to the ring the same
# way and are bounded to one core period as well.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
# The ring and core clocks are asynchronous, so hold is not defined.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Forwarded scan clocks
# ----------------------------------------------------------------------------

# scan_clk0_out and scan_clk3_out come from sequencer flops that test_mode
# holds low in the functional mode.
set_case_analysis 0 [get_ports {scan_clk0_out scan_clk3_out}]
