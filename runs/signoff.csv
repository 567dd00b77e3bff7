name,figure,value
group_bank,bench_cycles,15788
group_bank,bench_gather_rate_pct,100
group_bank,bench_swap_bubble_cycles,40
group_bank,cell_area_um2,7832.33
group_bank,core_area_um2,20965
group_bank,die_area_um2,21608.6
group_bank,excepted_endpoints,0
group_bank,exceptions,6
group_bank,hold_slack_ns,0.004177
group_bank,period_ns,0.943
group_bank,power_mw,44.8095
group_bank,setup_slack_ns,0.005651
group_bank,synth_cells,57689
group_bank,timed_endpoints,32751
group_bank,wire_length_um,374740
