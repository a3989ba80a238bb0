name,figure,value
jhansi_ppe,bench_cycles,17170
jhansi_ppe,bench_idle_open_cycles,10
jhansi_ppe,bench_instructions_per_ns,2.70027
jhansi_ppe,bench_issue_fraction,0.25
jhansi_ppe,bench_load_to_use_cycles,3
jhansi_ppe,bench_lost_issue_cycles,0
jhansi_ppe,bench_window_end_ns,14995.7
jhansi_ppe,bench_window_start_ns,3445.77
jhansi_ppe,cell_area_um2,6916.77
jhansi_ppe,core_area_um2,22544.1
jhansi_ppe,die_area_um2,23860
jhansi_ppe,excepted_endpoints,3474
jhansi_ppe,exceptions,17
jhansi_ppe,hold_slack_ns,0.004994
jhansi_ppe,max_delays_ns,11.111
jhansi_ppe,period_ns,1.111
jhansi_ppe,power_mw,42.4769
jhansi_ppe,setup_slack_ns,0.034711
jhansi_ppe,synth_cells,42878
jhansi_ppe,timed_endpoints,45933
jhansi_ppe,wire_length_um,537936
jhansi_ppe_1ghz,bench_cycles,17511
jhansi_ppe_1ghz,bench_idle_open_cycles,10
jhansi_ppe_1ghz,bench_instructions_per_ns,3
jhansi_ppe_1ghz,bench_issue_fraction,0.25
jhansi_ppe_1ghz,bench_load_to_use_cycles,3
jhansi_ppe_1ghz,bench_lost_issue_cycles,0
jhansi_ppe_1ghz,bench_window_end_ns,13815.5
jhansi_ppe_1ghz,bench_window_start_ns,3405.5
jhansi_ppe_1ghz,cell_area_um2,6939.98
jhansi_ppe_1ghz,core_area_um2,22544.1
jhansi_ppe_1ghz,die_area_um2,23860
jhansi_ppe_1ghz,excepted_endpoints,3474
jhansi_ppe_1ghz,exceptions,17
jhansi_ppe_1ghz,hold_slack_ns,0.005812
jhansi_ppe_1ghz,max_delays_ns,11
jhansi_ppe_1ghz,period_ns,1
jhansi_ppe_1ghz,power_mw,46.346
jhansi_ppe_1ghz,setup_slack_ns,0.032159
jhansi_ppe_1ghz,synth_cells,42708
jhansi_ppe_1ghz,timed_endpoints,45933
jhansi_ppe_1ghz,wire_length_um,528330
jhansi_ppe_1ghz_bswap,bench_cycles,17511
jhansi_ppe_1ghz_bswap,bench_idle_open_cycles,10
jhansi_ppe_1ghz_bswap,bench_instructions_per_ns,3
jhansi_ppe_1ghz_bswap,bench_issue_fraction,0.25
jhansi_ppe_1ghz_bswap,bench_load_to_use_cycles,3
jhansi_ppe_1ghz_bswap,bench_lost_issue_cycles,0
jhansi_ppe_1ghz_bswap,bench_window_end_ns,13815.5
jhansi_ppe_1ghz_bswap,bench_window_start_ns,3405.5
jhansi_ppe_1ghz_bswap,cell_area_um2,6939.98
jhansi_ppe_1ghz_bswap,core_area_um2,22544.1
jhansi_ppe_1ghz_bswap,die_area_um2,23860
jhansi_ppe_1ghz_bswap,excepted_endpoints,3474
jhansi_ppe_1ghz_bswap,exceptions,17
jhansi_ppe_1ghz_bswap,hold_slack_ns,0.005812
jhansi_ppe_1ghz_bswap,max_delays_ns,11
jhansi_ppe_1ghz_bswap,period_ns,1
jhansi_ppe_1ghz_bswap,power_mw,46.3525
jhansi_ppe_1ghz_bswap,setup_slack_ns,0.012207
jhansi_ppe_1ghz_bswap,synth_cells,43381
jhansi_ppe_1ghz_bswap,timed_endpoints,45933
jhansi_ppe_1ghz_bswap,wire_length_um,528615
jhansi_ppe_bswap,bench_cycles,17170
jhansi_ppe_bswap,bench_idle_open_cycles,10
jhansi_ppe_bswap,bench_instructions_per_ns,2.70027
jhansi_ppe_bswap,bench_issue_fraction,0.25
jhansi_ppe_bswap,bench_load_to_use_cycles,3
jhansi_ppe_bswap,bench_lost_issue_cycles,0
jhansi_ppe_bswap,bench_window_end_ns,14995.7
jhansi_ppe_bswap,bench_window_start_ns,3445.77
jhansi_ppe_bswap,cell_area_um2,6916.77
jhansi_ppe_bswap,core_area_um2,22544.1
jhansi_ppe_bswap,die_area_um2,23860
jhansi_ppe_bswap,excepted_endpoints,3474
jhansi_ppe_bswap,exceptions,17
jhansi_ppe_bswap,hold_slack_ns,0.004994
jhansi_ppe_bswap,max_delays_ns,11.111
jhansi_ppe_bswap,period_ns,1.111
jhansi_ppe_bswap,power_mw,42.482
jhansi_ppe_bswap,setup_slack_ns,0.006138
jhansi_ppe_bswap,synth_cells,43446
jhansi_ppe_bswap,timed_endpoints,45933
jhansi_ppe_bswap,wire_length_um,538226
