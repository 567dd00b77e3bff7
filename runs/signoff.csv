name,figure,value
gconv_engine,bench_cycles,15777
gconv_engine,bench_gather_rate_pct,100
gconv_engine,bench_swap_bubble_cycles,40
gconv_engine,cell_area_um2,6099.7
gconv_engine,core_area_um2,257113
gconv_engine,die_area_um2,261869
gconv_engine,excepted_endpoints,2437
gconv_engine,exceptions,19
gconv_engine,hold_slack_ns,0.00488
gconv_engine,max_delays_ns,12.829
gconv_engine,period_ns,0.943
gconv_engine,power_mw,357.155
gconv_engine,setup_slack_ns,0.008252
gconv_engine,synth_cells,31496
gconv_engine,timed_endpoints,54954
gconv_engine,wire_length_um,841114
group_bank,bench_cycles,15777
group_bank,bench_gather_rate_pct,100
group_bank,bench_swap_bubble_cycles,40
group_bank,cell_area_um2,7711.55
group_bank,core_area_um2,20965
group_bank,die_area_um2,21608.6
group_bank,excepted_endpoints,0
group_bank,exceptions,4
group_bank,hold_slack_ns,0.004073
group_bank,period_ns,0.943
group_bank,power_mw,40.4483
group_bank,setup_slack_ns,0.012446
group_bank,synth_cells,57689
group_bank,timed_endpoints,43189
group_bank,wire_length_um,304146
