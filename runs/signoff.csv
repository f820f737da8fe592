name,figure,value
amx_slice,bench_ack_latency_cycles,12
amx_slice,bench_commands_per_cycle,6.394
amx_slice,bench_random_commands_per_cycle,5.4633
amx_slice,cell_area_um2,3751.43
amx_slice,core_area_um2,8247.26
amx_slice,die_area_um2,8463.17
amx_slice,excepted_endpoints,254
amx_slice,exceptions,12
amx_slice,hold_slack_ns,0.008308
amx_slice,max_delays_ns,1.4
amx_slice,period_ns,1
amx_slice,power_mw,38.2934
amx_slice,setup_slack_ns,0.011431
amx_slice,synth_cells,20935
amx_slice,timed_endpoints,20600
amx_slice,wire_length_um,164953
amx_top,bench_ack_latency_cycles,12
amx_top,bench_commands_per_cycle,6.394
amx_top,bench_random_commands_per_cycle,5.4633
amx_top,cell_area_um2,11590.2
amx_top,core_area_um2,119544
amx_top,die_area_um2,120392
amx_top,excepted_endpoints,562
amx_top,exceptions,15
amx_top,hold_slack_ns,-0.024072
amx_top,max_delays_ns,1.6
amx_top,period_ns,1
amx_top,power_mw,393.614
amx_top,setup_slack_ns,-0.231095
amx_top,synth_cells,62894
amx_top,timed_endpoints,51210
amx_top,wire_length_um,900258
