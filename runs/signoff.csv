name,figure,value
phe_slice,bench_cycles,1917
phe_slice,bench_demands_per_cycle,8
phe_slice,bench_hints_per_cycle,8
phe_slice,bench_hit_latency_cycles,7
phe_slice,bench_quarter_demands_per_cycle,2
phe_slice,bench_quarter_hints_per_cycle,2
phe_slice,bench_quarter_read_lines_per_cycle,0.25
phe_slice,bench_quarter_return_beats_per_cycle,0.25
phe_slice,bench_quarter_snoops_per_cycle,2
phe_slice,bench_random_demands_per_cycle,3.23
phe_slice,bench_random_hints_per_cycle,4.901
phe_slice,bench_random_snoops_per_cycle,3.254
phe_slice,bench_read_lines_per_cycle,1
phe_slice,bench_return_beats_per_cycle,1
phe_slice,bench_snoops_per_cycle,8
phe_slice,bench_workload_hit_latency_cycles,7
phe_slice,cell_area_um2,3839.44
phe_slice,core_area_um2,12009.5
phe_slice,die_area_um2,12975.1
phe_slice,excepted_endpoints,0
phe_slice,exceptions,1
phe_slice,hold_slack_ns,0.008437
phe_slice,period_ns,1.111
phe_slice,power_mw,32.1165
phe_slice,setup_slack_ns,0.031653
phe_slice,synth_cells,19450
phe_slice,timed_endpoints,20398
phe_slice,wire_length_um,256925
phe_top,bench_cycles,1917
phe_top,bench_demands_per_cycle,8
phe_top,bench_fairness_most_passes,29
phe_top,bench_fairness_return_beats_per_cycle,1
phe_top,bench_hints_per_cycle,8
phe_top,bench_hit_latency_cycles,7
phe_top,bench_quarter_demands_per_cycle,2
phe_top,bench_quarter_hints_per_cycle,2
phe_top,bench_quarter_read_lines_per_cycle,0.25
phe_top,bench_quarter_return_beats_per_cycle,0.25
phe_top,bench_quarter_snoops_per_cycle,2
phe_top,bench_random_demands_per_cycle,3.243
phe_top,bench_random_hints_per_cycle,4.946
phe_top,bench_random_snoops_per_cycle,3.234
phe_top,bench_read_lines_per_cycle,1
phe_top,bench_return_beats_per_cycle,1
phe_top,bench_snoops_per_cycle,8
phe_top,bench_workload_hit_latency_cycles,7
phe_top,cell_area_um2,9624.32
phe_top,core_area_um2,187522
phe_top,die_area_um2,244664
phe_top,excepted_endpoints,2466
phe_top,exceptions,8
phe_top,hold_slack_ns,0.009675
phe_top,max_delays_ns,1.111
phe_top,period_ns,1.111
phe_top,power_mw,313.989
phe_top,setup_slack_ns,0.017847
phe_top,synth_cells,35757
phe_top,timed_endpoints,47155
phe_top,wire_length_um,2.52465e+06
