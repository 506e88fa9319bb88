name,figure,value
kf_refit,bench_interval_cycles,42.02
kf_refit,bench_multipliers,6
kf_refit,bench_planned_interval_cycles,42
kf_refit,bench_result_latency_cycles,145
kf_refit,cell_area_um2,9193.59
kf_refit,core_area_um2,260686
kf_refit,die_area_um2,261872
kf_refit,excepted_endpoints,22
kf_refit,exceptions,6
kf_refit,hold_slack_ns,0.001868
kf_refit,interval_ratio,1.00048
kf_refit,max_delays_ns,1
kf_refit,period_ns,1
kf_refit,power_mw,349.238
kf_refit,setup_slack_ns,0.011262
kf_refit,synth_cells,36950
kf_refit,timed_endpoints,66289
kf_refit,wire_length_um,1.20284e+06
kf_tile,bench_step_latency_cycles,15
kf_tile,cell_area_um2,5885.54
kf_tile,core_area_um2,10273
kf_tile,die_area_um2,10604.4
kf_tile,excepted_endpoints,0
kf_tile,exceptions,2
kf_tile,hold_slack_ns,0.006331
kf_tile,period_ns,1
kf_tile,power_mw,16.6567
kf_tile,setup_slack_ns,0.022937
kf_tile,synth_cells,41448
kf_tile,timed_endpoints,20410
kf_tile,wire_length_um,222420
