name,figure,value
lanai_port,bench_cycles,2001
lanai_port,bench_egress_flits_per_cycle,2
lanai_port,bench_ingress_flits_per_cycle,2
lanai_port,bench_ingress_latency_cycles,5
lanai_port,bench_ingress_random_vc_flits_per_cycle,2
lanai_port,cell_area_um2,11135.7
lanai_port,core_area_um2,18890.3
lanai_port,die_area_um2,19571.5
lanai_port,excepted_endpoints,11161
lanai_port,exceptions,8
lanai_port,hold_slack_ns,0.004856
lanai_port,period_ns,0.941
lanai_port,power_mw,31.8651
lanai_port,setup_slack_ns,-0.059216
lanai_port,synth_cells,65134
lanai_port,timed_endpoints,46267
lanai_port,wire_length_um,677053
lanai_slr,bench_cycles,2001
lanai_slr,bench_egress_flits_per_cycle,2
lanai_slr,bench_ingress_flits_per_cycle,2
lanai_slr,bench_ingress_latency_cycles,5
lanai_slr,bench_ingress_random_vc_flits_per_cycle,2
lanai_slr,cell_area_um2,1847.48
lanai_slr,core_area_um2,239046
lanai_slr,die_area_um2,239803
lanai_slr,excepted_endpoints,413
lanai_slr,exceptions,16
lanai_slr,hold_slack_ns,0.000934
lanai_slr,max_delays_ns,1.88
lanai_slr,period_ns,0.941
lanai_slr,power_mw,445.495
lanai_slr,setup_slack_ns,-0.032668
lanai_slr,synth_cells,681
lanai_slr,timed_endpoints,35925
lanai_slr,wire_length_um,1.12819e+06
