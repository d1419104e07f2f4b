name,figure,value
hte_channel,bench_read_dq_bits_per_cycle,2048
hte_channel,bench_read_latency_cycles,5.72
hte_channel,bench_sweep_all_cycles,35604
hte_channel,bench_sweep_cycles,17798
hte_channel,cell_area_um2,8219.18
hte_channel,core_area_um2,14259
hte_channel,die_area_um2,14780.6
hte_channel,excepted_endpoints,1274
hte_channel,exceptions,14
hte_channel,hold_slack_ns,0.003659
hte_channel,max_delays_ns,0.7
hte_channel,period_ns,0.833
hte_channel,power_mw,41.5519
hte_channel,setup_slack_ns,0.004368
hte_channel,synth_cells,46422
hte_channel,timed_endpoints,35535
hte_channel,wire_length_um,400740
hte_top,bench_read_dq_bits_per_cycle,2048
hte_top,bench_read_latency_cycles,6.4
hte_top,bench_sweep_all_cycles,35605
hte_top,bench_sweep_cycles,17798
hte_top,cell_area_um2,5581.33
hte_top,core_area_um2,97498.5
hte_top,die_area_um2,99320.4
hte_top,excepted_endpoints,2642
hte_top,exceptions,16
hte_top,hold_slack_ns,0.002192
hte_top,max_delays_ns,0.7
hte_top,multicycles,3
hte_top,period_ns,0.833
hte_top,power_mw,225.868
hte_top,setup_slack_ns,-0.015847
hte_top,synth_cells,28880
hte_top,timed_endpoints,27370
hte_top,wire_length_um,811417
