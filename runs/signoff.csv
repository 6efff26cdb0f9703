name,figure,value
doeskin_ipf,bench_chain_region_gaps,0
doeskin_ipf,bench_chain_region_worst_apart,1
doeskin_ipf,bench_consecutive_rate_three,2
doeskin_ipf,bench_consecutive_rate_two,1.874
doeskin_ipf,bench_cycles,21827
doeskin_ipf,bench_first_request_cycles,9
doeskin_ipf,bench_l2_requests_per_cycle,2
doeskin_ipf,bench_lookup_drop_rate,0.1959
doeskin_ipf,bench_lookups_per_cycle,4
doeskin_ipf,bench_random_lookups_per_cycle,3.216
doeskin_ipf,bench_steady_end_ns,13766.1
doeskin_ipf,bench_steady_start_ns,9837.5
doeskin_ipf,bench_waiting_first_request_one_line,15
doeskin_ipf,bench_waiting_first_request_three_line,18
doeskin_ipf,bench_waiting_unsent_one_line,0
doeskin_ipf,bench_waiting_unsent_three_line,0
doeskin_ipf,cell_area_um2,17357
doeskin_ipf,core_area_um2,44806.6
doeskin_ipf,die_area_um2,46694.3
doeskin_ipf,excepted_endpoints,604
doeskin_ipf,exceptions,18
doeskin_ipf,hold_slack_ns,0.011276
doeskin_ipf,max_delays_ns,14.8929
doeskin_ipf,period_ns,0.892857
doeskin_ipf,power_mw,196.901
doeskin_ipf,setup_slack_ns,0.024929
doeskin_ipf,synth_cells,96677
doeskin_ipf,timed_endpoints,69206
doeskin_ipf,wire_length_um,1.5406e+06
doeskin_ipf_1200mhz,bench_chain_region_gaps,0
doeskin_ipf_1200mhz,bench_chain_region_worst_apart,1
doeskin_ipf_1200mhz,bench_consecutive_rate_three,2
doeskin_ipf_1200mhz,bench_consecutive_rate_two,1.874
doeskin_ipf_1200mhz,bench_cycles,21827
doeskin_ipf_1200mhz,bench_first_request_cycles,9
doeskin_ipf_1200mhz,bench_l2_requests_per_cycle,2
doeskin_ipf_1200mhz,bench_lookup_drop_rate,0.1959
doeskin_ipf_1200mhz,bench_lookups_per_cycle,4
doeskin_ipf_1200mhz,bench_random_lookups_per_cycle,3.216
doeskin_ipf_1200mhz,bench_steady_end_ns,13766.1
doeskin_ipf_1200mhz,bench_steady_start_ns,9837.5
doeskin_ipf_1200mhz,bench_waiting_first_request_one_line,15
doeskin_ipf_1200mhz,bench_waiting_first_request_three_line,18
doeskin_ipf_1200mhz,bench_waiting_unsent_one_line,0
doeskin_ipf_1200mhz,bench_waiting_unsent_three_line,0
doeskin_ipf_1200mhz,cell_area_um2,17614.4
doeskin_ipf_1200mhz,core_area_um2,44806.6
doeskin_ipf_1200mhz,die_area_um2,46694.3
doeskin_ipf_1200mhz,excepted_endpoints,604
doeskin_ipf_1200mhz,exceptions,18
doeskin_ipf_1200mhz,hold_slack_ns,0.010497
doeskin_ipf_1200mhz,max_delays_ns,14.8333
doeskin_ipf_1200mhz,period_ns,0.833333
doeskin_ipf_1200mhz,power_mw,211.531
doeskin_ipf_1200mhz,setup_slack_ns,0.031248
doeskin_ipf_1200mhz,synth_cells,102278
doeskin_ipf_1200mhz,timed_endpoints,69206
doeskin_ipf_1200mhz,wire_length_um,1.41971e+06
doeskin_ipf_tag_limit,bench_cycles,21822
doeskin_ipf_tag_limit,bench_first_request_cycles,9
doeskin_ipf_tag_limit,bench_l2_requests_per_cycle,2
doeskin_ipf_tag_limit,bench_lookup_drop_rate,0.1959
doeskin_ipf_tag_limit,bench_lookups_per_cycle,4
doeskin_ipf_tag_limit,bench_random_lookups_per_cycle,3.216
doeskin_ipf_tag_limit,bench_steady_end_ns,13766.1
doeskin_ipf_tag_limit,bench_steady_start_ns,9837.5
doeskin_ipf_tag_limit,cell_area_um2,17134.1
doeskin_ipf_tag_limit,core_area_um2,44806.6
doeskin_ipf_tag_limit,die_area_um2,46694.3
doeskin_ipf_tag_limit,excepted_endpoints,604
doeskin_ipf_tag_limit,exceptions,18
doeskin_ipf_tag_limit,hold_slack_ns,0.009978
doeskin_ipf_tag_limit,max_delays_ns,14.8929
doeskin_ipf_tag_limit,period_ns,0.892857
doeskin_ipf_tag_limit,power_mw,197.766
doeskin_ipf_tag_limit,setup_slack_ns,0.033964
doeskin_ipf_tag_limit,synth_cells,98514
doeskin_ipf_tag_limit,timed_endpoints,69228
doeskin_ipf_tag_limit,wire_length_um,1.43806e+06
