name,figure,value
nbf_tile,bench_beam_interval_cycles,8
nbf_tile,bench_latency_cycles,19
nbf_tile,cell_area_um2,236572
nbf_tile,core_area_um2,388327
nbf_tile,die_area_um2,403699
nbf_tile,excepted_endpoints,0
nbf_tile,exceptions,4
nbf_tile,hold_slack_ns,0.040271
nbf_tile,period_ns,8.333
nbf_tile,power_mw,18.9645
nbf_tile,setup_slack_ns,0.472766
nbf_tile,synth_cells,14390
nbf_tile,timed_endpoints,5042
nbf_tile,wire_length_um,552693
numbat_bf,bench_beam_interval_cycles,8
numbat_bf,bench_table_read_wait_hclk,9
numbat_bf,bench_zone0_read_wait_hclk,13
numbat_bf,cell_area_um2,774595
numbat_bf,core_area_um2,3.9979e+06
numbat_bf,die_area_um2,4.08612e+06
numbat_bf,excepted_endpoints,1100
numbat_bf,exceptions,16
numbat_bf,hold_slack_ns,0.022085
numbat_bf,max_delays_ns,48.333
numbat_bf,period_ns,8.333
numbat_bf,power_mw,98.2494
numbat_bf,setup_slack_ns,0.066161
numbat_bf,synth_cells,20493
numbat_bf,timed_endpoints,31663
numbat_bf,wire_length_um,4.79114e+06
