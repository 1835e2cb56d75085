name,figure,value
msched_tile-func,bench_cycles,984
msched_tile-func,bench_grant_latency_cycles,23
msched_tile-func,bench_match_size,15.66
msched_tile-func,bench_power_from_ns,58.883
msched_tile-func,bench_power_to_ns,1078.78
msched_tile-func,bench_power_window_slots,51
msched_tile-func,bench_slot_cycles,18
msched_tile-func,cell_area_um2,4809.58
msched_tile-func,core_area_um2,8443.63
msched_tile-func,die_area_um2,8894.26
msched_tile-func,excepted_endpoints,58
msched_tile-func,exceptions,10
msched_tile-func,hold_slack_ns,0.003542
msched_tile-func,max_delays_ns,1.111
msched_tile-func,period_ns,1.111
msched_tile-func,power_mw,8.14682
msched_tile-func,setup_slack_ns,0.075332
msched_tile-func,synth_cells,31729
msched_tile-func,timed_endpoints,29628
msched_tile-func,wire_length_um,206310
msched_tile-shift,bench_cycles,6116
msched_tile-shift,bench_grant_latency_cycles,23
msched_tile-shift,bench_match_size,15.66
msched_tile-shift,bench_power_from_ns,5183.8
msched_tile-shift,bench_power_to_ns,7683.8
msched_tile-shift,bench_power_window_slots,51
msched_tile-shift,bench_slot_cycles,18
msched_tile-shift,cell_area_um2,4809.58
msched_tile-shift,core_area_um2,8443.63
msched_tile-shift,die_area_um2,8894.26
msched_tile-shift,excepted_endpoints,58
msched_tile-shift,exceptions,10
msched_tile-shift,hold_slack_ns,0.003542
msched_tile-shift,max_delays_ns,1.111
msched_tile-shift,period_ns,1.111
msched_tile-shift,power_mw,5.91111
msched_tile-shift,setup_slack_ns,0.075332
msched_tile-shift,synth_cells,31729
msched_tile-shift,timed_endpoints,29628
msched_tile-shift,wire_length_um,206310
msched_top-func,bench_cycles,984
msched_top-func,bench_grant_latency_cycles,23
msched_top-func,bench_match_size,15.66
msched_top-func,bench_power_from_ns,58.883
msched_top-func,bench_power_to_ns,1078.78
msched_top-func,bench_power_window_slots,51
msched_top-func,bench_slot_cycles,18
msched_top-func,cell_area_um2,6148.33
msched_top-func,core_area_um2,92959.7
msched_top-func,die_area_um2,94283
msched_top-func,excepted_endpoints,1242
msched_top-func,exceptions,31
msched_top-func,hold_slack_ns,0.004478
msched_top-func,max_delays_ns,2.361
msched_top-func,period_ns,1.111
msched_top-func,power_mw,86.7768
msched_top-func,setup_slack_ns,0.055771
msched_top-func,synth_cells,38363
msched_top-func,timed_endpoints,41674
msched_top-func,wire_length_um,676225
msched_top-shift,bench_cycles,6116
msched_top-shift,bench_grant_latency_cycles,23
msched_top-shift,bench_match_size,15.66
msched_top-shift,bench_power_from_ns,5183.8
msched_top-shift,bench_power_to_ns,7683.8
msched_top-shift,bench_power_window_slots,51
msched_top-shift,bench_slot_cycles,18
msched_top-shift,cell_area_um2,6148.33
msched_top-shift,core_area_um2,92959.7
msched_top-shift,die_area_um2,94283
msched_top-shift,excepted_endpoints,1242
msched_top-shift,exceptions,31
msched_top-shift,hold_slack_ns,0.004478
msched_top-shift,max_delays_ns,2.361
msched_top-shift,period_ns,1.111
msched_top-shift,power_mw,53.3333
msched_top-shift,setup_slack_ns,0.055771
msched_top-shift,synth_cells,38363
msched_top-shift,timed_endpoints,41674
msched_top-shift,wire_length_um,676225
