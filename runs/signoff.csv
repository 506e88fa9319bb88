name,figure,value
kf_tile,bench_step_latency_cycles,15
kf_tile,cell_area_um2,6074.36
kf_tile,core_area_um2,11107.9
kf_tile,die_area_um2,11449.8
kf_tile,excepted_endpoints,0
kf_tile,exceptions,2
kf_tile,hold_slack_ns,0.008112
kf_tile,period_ns,1
kf_tile,power_mw,16.6262
kf_tile,setup_slack_ns,0.004758
kf_tile,synth_cells,42738
kf_tile,timed_endpoints,20462
kf_tile,wire_length_um,224929
