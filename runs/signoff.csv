name,figure,value
cqm_port,bench_event_latency_cycles,13
cqm_port,bench_op_interval_cycles,4
cqm_port,bench_release_latency_cycles,7
cqm_port,cell_area_um2,414788
cqm_port,core_area_um2,997699
cqm_port,die_area_um2,1.01032e+06
cqm_port,excepted_endpoints,872
cqm_port,exceptions,6
cqm_port,hold_slack_ns,0.075155
cqm_port,max_delays_ns,10.966
cqm_port,period_ns,7.466
cqm_port,power_mw,26.0859
cqm_port,setup_slack_ns,0.148222
cqm_port,synth_cells,25258
cqm_port,timed_endpoints,13028
cqm_port,wire_length_um,1.43101e+06
