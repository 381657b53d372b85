name,figure,value
mcb_base,bench_broadcast_flits_per_cycle,8
mcb_base,bench_completion_latency_cycles,3
mcb_base,bench_cycles,2491
mcb_base,bench_disjoint_flits_per_cycle,4
mcb_base,bench_uncontended_latency_cycles,6
mcb_base,cell_area_um2,7415.34
mcb_base,core_area_um2,23045.5
mcb_base,die_area_um2,23724.7
mcb_base,excepted_endpoints,1580
mcb_base,exceptions,10
mcb_base,hold_slack_ns,0.005815
mcb_base,max_delays_ns,0.909
mcb_base,period_ns,0.909
mcb_base,power_mw,112.854
mcb_base,setup_slack_ns,0.073987
mcb_base,synth_cells,35207
mcb_base,timed_endpoints,46086
mcb_base,wire_length_um,464614
mcb_final,bench_broadcast_flits_per_cycle,8
mcb_final,bench_completion_latency_cycles,3
mcb_final,bench_cycles,2865
mcb_final,bench_disjoint_flits_per_cycle,4
mcb_final,bench_uncontended_latency_cycles,6
mcb_final,cell_area_um2,8579.48
mcb_final,core_area_um2,23045.5
mcb_final,die_area_um2,23724.7
mcb_final,excepted_endpoints,3652
mcb_final,exceptions,10
mcb_final,hold_slack_ns,0.00491
mcb_final,max_delays_ns,0.909
mcb_final,period_ns,0.909
mcb_final,power_mw,110.912
mcb_final,setup_slack_ns,0.078559
mcb_final,synth_cells,40143
mcb_final,timed_endpoints,52262
mcb_final,wire_length_um,505197
