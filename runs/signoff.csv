name,figure,value
zander_ha,bench_cycles,104874
zander_ha,bench_request_cycles_per_line,2.228
zander_ha,bench_response_bound_late_beats,1
zander_ha,bench_response_bound_worst_cycles,8
zander_ha,bench_response_cycles_per_line,2.282
zander_ha,bench_single_stream_cycles_per_line,2.252
zander_ha,cell_area_um2,20757.5
zander_ha,core_area_um2,59663.7
zander_ha,die_area_um2,61837.9
zander_ha,excepted_endpoints,8316
zander_ha,exceptions,10
zander_ha,hold_slack_ns,-0.005733
zander_ha,max_delays_ns,0.941
zander_ha,period_ns,0.941
zander_ha,power_mw,182.474
zander_ha,setup_slack_ns,-0.020235
zander_ha,synth_cells,114203
zander_ha,timed_endpoints,113075
zander_ha,wire_length_um,1.23649e+06
