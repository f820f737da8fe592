name,figure,value
amx_slice,bench_ack_latency_cycles,12
amx_slice,bench_commands_per_cycle,6.3415
amx_slice,bench_random_commands_per_cycle,5.3573
amx_slice,cell_area_um2,3904.89
amx_slice,core_area_um2,8247.26
amx_slice,die_area_um2,8463.17
amx_slice,excepted_endpoints,254
amx_slice,exceptions,12
amx_slice,hold_slack_ns,0.004215
amx_slice,max_delays_ns,1.4
amx_slice,period_ns,1
amx_slice,power_mw,38.2903
amx_slice,setup_slack_ns,0.002766
amx_slice,synth_cells,20922
amx_slice,timed_endpoints,20610
amx_slice,wire_length_um,154415
