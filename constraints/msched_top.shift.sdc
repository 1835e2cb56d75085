# ============================================================================
# msched_top.shift.sdc : scan shift mode constraints
# ============================================================================

source /opt/signoff/sdc.tcl

set source_period 1250
set ring_period   10000

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the group clock muxes take the sequencer flops and every scan
# flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Source clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $source_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Group clocks
# ----------------------------------------------------------------------------

# Group k rises one source period after group k-1, high for two source
# periods. Each clock is defined on its mux output, after the sequencer flop,
# because the tree builder fails on a generated clock at a flop output.
for {set group 0} {$group < 4} {incr group} {
  set first [expr {1 + 2 * $group}]
  create_generated_clock -name scan_clk$group -source [get_ports clk] -master_clock clk \
    -edges [list $first [expr {$first + 4}] [expr {$first + 8}]] \
    [get_pins u_clk_gen/u_group_mux$group/u_mux/Y]
}

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------

# scan_clk0_out and scan_clk3_out leave straight from sequencer flops C0 and
# C3, so they are generated from the source clock on their ports with the
# waveforms of groups 0 and 3.
create_generated_clock -name scan_clk0_out -source [get_ports clk] -master_clock clk \
  -edges {1 5 9} [get_ports scan_clk0_out]
create_generated_clock -name scan_clk3_out -source [get_ports clk] -master_clock clk \
  -edges {7 11 15} [get_ports scan_clk3_out]

set_clock_uncertainty -setup 35 [get_clocks scan_clk*]
set_clock_uncertainty -hold  10 [get_clocks scan_clk*]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------

# The top's ring flops move to group 0 in the test modes, but the tile views
# still relate their ring pins to the tile's ring_clk pin.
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
# Inputs against scan_clk0_out
# ----------------------------------------------------------------------------

# The tester drives inputs between a quarter and a half period after the
# forwarded edge, which keeps them clear of the group 0 capture edge.
set test_inputs [get_ports {scan_in* rpt_* ring_in_*}]
set_input_delay -clock scan_clk0_out -max 2500 $test_inputs
set_input_delay -clock scan_clk0_out -min 1250 $test_inputs

# ----------------------------------------------------------------------------
# Outputs against the forwarded clocks
# ----------------------------------------------------------------------------

# The tester strobes a quarter period before the next forwarded edge
set group0_outputs [get_ports {gnt_* ring_out_*}]
set_output_delay -clock scan_clk0_out -max 1250 $group0_outputs
set_output_delay -clock scan_clk0_out -min 0    $group0_outputs
set_output_delay -clock scan_clk3_out -max 1250 [get_ports scan_out*]
set_output_delay -clock scan_clk3_out -min 0    [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous at the pin and meets the two-flop synchronizer, so
# only a wire bound is kept: one source period from the west edge.
set_input_delay -clock scan_clk0_out 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $source_period
# No hold relation exists to an asynchronous pin.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous at the pin and meets the ring-domain
# synchronizer, bounded like rst_n.
set_input_delay -clock scan_clk0_out 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $source_period
# No hold relation exists to an asynchronous pin.
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Ring bytes pass between the top's ring node, now on group 0, and the tiles'
# ring pins, which the views keep on ring_clk. Inside the tiles they run on
# the group clock in this mode, so the bound is one source period.
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk*] -to [get_clocks ring_clk] $source_period
# No hold relation exists between the group clocks and ring_clk.
set_false_path -hold -from [get_clocks scan_clk*] -to [get_clocks ring_clk]

# The same bound applies to ring bytes returning from the tiles.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks scan_clk*] $source_period
# No hold relation exists between ring_clk and the group clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks scan_clk*]
