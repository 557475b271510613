name,figure,value
zander_ha,bench_cycles,14501
zander_ha,bench_request_cycles_per_line,2.021
zander_ha,bench_response_cycles_per_line,1.33
zander_ha,bench_single_stream_cycles_per_line,2.22
zander_ha,cell_area_um2,20890.1
zander_ha,core_area_um2,59663.7
zander_ha,die_area_um2,61837.9
zander_ha,excepted_endpoints,8316
zander_ha,exceptions,10
zander_ha,hold_slack_ns,-0.009727
zander_ha,max_delays_ns,0.941
zander_ha,period_ns,0.941
zander_ha,power_mw,181.871
zander_ha,setup_slack_ns,-0.040277
zander_ha,synth_cells,115290
zander_ha,timed_endpoints,112989
zander_ha,wire_length_um,1.27688e+06
