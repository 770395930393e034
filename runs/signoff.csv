name,figure,value
boarfish_voq,bench_cycles,24625
boarfish_voq,bench_dequeue_mpps,400
boarfish_voq,bench_empty_latency_cycles,8
boarfish_voq,bench_enqueue_mpps,400
boarfish_voq,bench_workload_end_ns,31018
boarfish_voq,bench_workload_start_ns,237
boarfish_voq,cell_area_um2,8020.12
boarfish_voq,core_area_um2,32979.3
boarfish_voq,die_area_um2,34662.6
boarfish_voq,excepted_endpoints,490
boarfish_voq,exceptions,24
boarfish_voq,hold_slack_ns,0.008763
boarfish_voq,max_delays_ns,3.75
boarfish_voq,period_ns,1.25
boarfish_voq,power_mw,86.5651
boarfish_voq,setup_slack_ns,0.13781
boarfish_voq,synth_cells,44938
boarfish_voq,timed_endpoints,81867
boarfish_voq,wire_length_um,554775
boarfish_voq_1g,bench_cycles,24980
boarfish_voq_1g,bench_dequeue_mpps,500
boarfish_voq_1g,bench_empty_latency_cycles,8
boarfish_voq_1g,bench_enqueue_mpps,500
boarfish_voq_1g,bench_workload_end_ns,25173
boarfish_voq_1g,bench_workload_start_ns,192
boarfish_voq_1g,cell_area_um2,9958.07
boarfish_voq_1g,core_area_um2,35869.1
boarfish_voq_1g,die_area_um2,37623.4
boarfish_voq_1g,excepted_endpoints,494
boarfish_voq_1g,exceptions,24
boarfish_voq_1g,hold_slack_ns,0.007008
boarfish_voq_1g,max_delays_ns,3.5
boarfish_voq_1g,period_ns,1
boarfish_voq_1g,power_mw,111.31
boarfish_voq_1g,setup_slack_ns,0.008974
boarfish_voq_1g,synth_cells,52945
boarfish_voq_1g,timed_endpoints,94987
boarfish_voq_1g,wire_length_um,771046
boarfish_voq_eco1,bench_cycles,24625
boarfish_voq_eco1,bench_dequeue_mpps,400
boarfish_voq_eco1,bench_empty_latency_cycles,8
boarfish_voq_eco1,bench_enqueue_mpps,400
boarfish_voq_eco1,bench_workload_end_ns,31018
boarfish_voq_eco1,bench_workload_start_ns,237
boarfish_voq_eco1,cell_area_um2,8036.93
boarfish_voq_eco1,core_area_um2,32979.3
boarfish_voq_eco1,die_area_um2,34662.6
boarfish_voq_eco1,excepted_endpoints,490
boarfish_voq_eco1,exceptions,24
boarfish_voq_eco1,hold_slack_ns,0.008778
boarfish_voq_eco1,max_delays_ns,3.75
boarfish_voq_eco1,period_ns,1.25
boarfish_voq_eco1,power_mw,86.5939
boarfish_voq_eco1,setup_slack_ns,0.068916
boarfish_voq_eco1,synth_cells,45116
boarfish_voq_eco1,timed_endpoints,81971
boarfish_voq_eco1,wire_length_um,558622
boarfish_voq_eco2,bench_cycles,25646
boarfish_voq_eco2,bench_dequeue_mpps,400
boarfish_voq_eco2,bench_empty_latency_cycles,8
boarfish_voq_eco2,bench_enqueue_mpps,400
boarfish_voq_eco2,bench_workload_end_ns,32294
boarfish_voq_eco2,bench_workload_start_ns,237
boarfish_voq_eco2,cell_area_um2,9567.96
boarfish_voq_eco2,core_area_um2,35869.1
boarfish_voq_eco2,die_area_um2,37623.4
boarfish_voq_eco2,excepted_endpoints,490
boarfish_voq_eco2,exceptions,24
boarfish_voq_eco2,hold_slack_ns,0.008811
boarfish_voq_eco2,max_delays_ns,3.75
boarfish_voq_eco2,period_ns,1.25
boarfish_voq_eco2,power_mw,88.6612
boarfish_voq_eco2,setup_slack_ns,0.060977
boarfish_voq_eco2,synth_cells,51563
boarfish_voq_eco2,timed_endpoints,95307
boarfish_voq_eco2,wire_length_um,614418
boarfish_voq_m16,bench_cycles,25646
boarfish_voq_m16,bench_dequeue_mpps,400
boarfish_voq_m16,bench_empty_latency_cycles,8
boarfish_voq_m16,bench_enqueue_mpps,400
boarfish_voq_m16,bench_workload_end_ns,32294
boarfish_voq_m16,bench_workload_start_ns,237
boarfish_voq_m16,cell_area_um2,9567.96
boarfish_voq_m16,core_area_um2,35869.1
boarfish_voq_m16,die_area_um2,37623.4
boarfish_voq_m16,excepted_endpoints,490
boarfish_voq_m16,exceptions,24
boarfish_voq_m16,hold_slack_ns,0.008815
boarfish_voq_m16,max_delays_ns,3.75
boarfish_voq_m16,period_ns,1.25
boarfish_voq_m16,power_mw,88.6359
boarfish_voq_m16,setup_slack_ns,0.151676
boarfish_voq_m16,synth_cells,51829
boarfish_voq_m16,timed_endpoints,95243
boarfish_voq_m16,wire_length_um,607877
