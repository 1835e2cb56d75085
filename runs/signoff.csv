name,figure,value
msched_tile-func,bench_cycles,984
msched_tile-func,bench_grant_latency_cycles,23
msched_tile-func,bench_match_size,15.66
msched_tile-func,bench_power_from_ns,0
msched_tile-func,bench_power_to_ns,1094.78
msched_tile-func,bench_slot_cycles,18
msched_tile-func,cell_area_um2,4805.28
msched_tile-func,core_area_um2,8499.86
msched_tile-func,die_area_um2,8931.11
msched_tile-func,excepted_endpoints,56
msched_tile-func,exceptions,10
msched_tile-func,hold_slack_ns,0.000976
msched_tile-func,max_delays_ns,1.111
msched_tile-func,period_ns,1.111
msched_tile-func,power_mw,7.51823
msched_tile-func,setup_slack_ns,0.041572
msched_tile-func,synth_cells,31930
msched_tile-func,timed_endpoints,29604
msched_tile-func,wire_length_um,192509
msched_tile-shift,bench_cycles,6116
msched_tile-shift,bench_grant_latency_cycles,23
msched_tile-shift,bench_match_size,15.66
msched_tile-shift,bench_power_from_ns,5183.8
msched_tile-shift,bench_power_to_ns,7683.8
msched_tile-shift,bench_slot_cycles,18
msched_tile-shift,cell_area_um2,4805.28
msched_tile-shift,core_area_um2,8499.86
msched_tile-shift,die_area_um2,8931.11
msched_tile-shift,excepted_endpoints,56
msched_tile-shift,exceptions,10
msched_tile-shift,hold_slack_ns,0.000976
msched_tile-shift,max_delays_ns,1.111
msched_tile-shift,period_ns,1.111
msched_tile-shift,power_mw,5.56023
msched_tile-shift,setup_slack_ns,0.041572
msched_tile-shift,synth_cells,31930
msched_tile-shift,timed_endpoints,29604
msched_tile-shift,wire_length_um,192509
