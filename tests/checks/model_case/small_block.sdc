# small_block.sdc : constraints of the model check's test block
set_units -time ps -capacitance fF
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_input_delay  -clock clk 200 [get_ports {d0 d1}]
set_output_delay -clock clk 200 [get_ports {q0 q1}]
