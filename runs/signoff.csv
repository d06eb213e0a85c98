name,figure,value
hpe_part,bench_apb_transfer_pclk,5
hpe_part,bench_cycles,165127
hpe_part,bench_latency_cycles,14
hpe_part,bench_latency_min_cycles,13
hpe_part,bench_rate_in_step,3.2
hpe_part,bench_rate_pairs,4
hpe_part,bench_rate_pairs_spread,3.106
hpe_part,bench_rate_start,4
hpe_part,bench_rate_two_row,4
hpe_part,bench_rate_uniform,3.805
hpe_part,bench_region_wait_beats_in,15
hpe_part,bench_region_wait_lines_out,5
hpe_part,bench_tbl_access_idle_ns,60
hpe_part,bench_tbl_access_ns,60
hpe_part,cell_area_um2,6387.13
hpe_part,core_area_um2,22168.7
hpe_part,die_area_um2,22234.8
hpe_part,excepted_endpoints,0
hpe_part,exceptions,2
hpe_part,hold_slack_ns,-0.010086
hpe_part,period_ns,1
hpe_part,power_mw,28.4003
hpe_part,setup_slack_ns,0.002669
hpe_part,synth_cells,35806
hpe_part,timed_endpoints,33348
hpe_part,wire_length_um,448088
hpe_top,bench_apb_transfer_pclk,5
hpe_top,bench_cycles,165127
hpe_top,bench_latency_cycles,14
hpe_top,bench_latency_min_cycles,13
hpe_top,bench_rate_in_step,3.2
hpe_top,bench_rate_pairs,4
hpe_top,bench_rate_pairs_spread,3.106
hpe_top,bench_rate_start,4
hpe_top,bench_rate_two_row,4
hpe_top,bench_rate_uniform,3.805
hpe_top,bench_region_wait_beats_in,15
hpe_top,bench_region_wait_lines_out,5
hpe_top,bench_tbl_access_idle_ns,60
hpe_top,bench_tbl_access_ns,60
hpe_top,cell_area_um2,8602.72
hpe_top,core_area_um2,219443
hpe_top,die_area_um2,219443
hpe_top,excepted_endpoints,364
hpe_top,exceptions,7
hpe_top,hold_slack_ns,-0.030512
hpe_top,max_delays_ns,11.5
hpe_top,period_ns,1
hpe_top,power_mw,235.547
hpe_top,setup_slack_ns,-0.076248
hpe_top,synth_cells,29553
hpe_top,timed_endpoints,46612
hpe_top,wire_length_um,1.47359e+06
