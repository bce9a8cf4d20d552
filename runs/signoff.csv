name,figure,value
cqm_port,bench_event_latency_cycles,13
cqm_port,bench_op_interval_cycles,5.415
cqm_port,bench_release_latency_cycles,8
cqm_port,cell_area_um2,409115
cqm_port,core_area_um2,997699
cqm_port,die_area_um2,1.01032e+06
cqm_port,excepted_endpoints,248
cqm_port,exceptions,6
cqm_port,hold_slack_ns,0.0746
cqm_port,max_delays_ns,10.966
cqm_port,period_ns,7.466
cqm_port,power_mw,14.8303
cqm_port,setup_slack_ns,0.042841
cqm_port,synth_cells,22790
cqm_port,timed_endpoints,13254
cqm_port,wire_length_um,1.39132e+06
cqm_port-eco,bench_event_latency_cycles,13
cqm_port-eco,bench_op_interval_cycles,4
cqm_port-eco,bench_release_latency_cycles,7
cqm_port-eco,cell_area_um2,407262
cqm_port-eco,core_area_um2,997699
cqm_port-eco,die_area_um2,1.01032e+06
cqm_port-eco,excepted_endpoints,248
cqm_port-eco,exceptions,6
cqm_port-eco,hold_slack_ns,0.065091
cqm_port-eco,max_delays_ns,10.966
cqm_port-eco,period_ns,7.466
cqm_port-eco,power_mw,12.1365
cqm_port-eco,setup_slack_ns,0.046977
cqm_port-eco,synth_cells,21811
cqm_port-eco,timed_endpoints,13174
cqm_port-eco,wire_length_um,1.40529e+06
draba_cqm,bench_event_latency_cycles,13
draba_cqm,bench_op_interval_cycles,5.415
draba_cqm,bench_release_latency_cycles,8
draba_cqm,cell_area_um2,148501
draba_cqm,core_area_um2,5.0838e+06
draba_cqm,die_area_um2,5.1102e+06
draba_cqm,excepted_endpoints,388
draba_cqm,exceptions,8
draba_cqm,hold_slack_ns,0.064005
draba_cqm,max_delays_ns,14.466
draba_cqm,period_ns,7.466
draba_cqm,power_mw,78.6202
draba_cqm,setup_slack_ns,0.455734
draba_cqm,synth_cells,4358
draba_cqm,timed_endpoints,8966
draba_cqm,wire_length_um,848133
draba_cqm-eco,bench_event_latency_cycles,13
draba_cqm-eco,bench_op_interval_cycles,4
draba_cqm-eco,bench_release_latency_cycles,7
draba_cqm-eco,cell_area_um2,156231
draba_cqm-eco,core_area_um2,5.0838e+06
draba_cqm-eco,die_area_um2,5.1102e+06
draba_cqm-eco,excepted_endpoints,384
draba_cqm-eco,exceptions,8
draba_cqm-eco,hold_slack_ns,0.073334
draba_cqm-eco,max_delays_ns,14.466
draba_cqm-eco,period_ns,7.466
draba_cqm-eco,power_mw,65.7673
draba_cqm-eco,setup_slack_ns,0.288543
draba_cqm-eco,synth_cells,4670
draba_cqm-eco,timed_endpoints,9556
draba_cqm-eco,wire_length_um,817167
