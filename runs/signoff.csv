name,figure,value
lanai_port,bench_cycles,2001
lanai_port,bench_egress_flits_per_cycle,2
lanai_port,bench_ingress_flits_per_cycle,2
lanai_port,bench_ingress_latency_cycles,5
lanai_port,cell_area_um2,11005.5
lanai_port,core_area_um2,19140.6
lanai_port,die_area_um2,19828.4
lanai_port,excepted_endpoints,11206
lanai_port,exceptions,8
lanai_port,hold_slack_ns,-0.080575
lanai_port,period_ns,0.941
lanai_port,power_mw,30.9037
lanai_port,setup_slack_ns,-0.042168
lanai_port,synth_cells,65518
lanai_port,timed_endpoints,47361
lanai_port,wire_length_um,647112
