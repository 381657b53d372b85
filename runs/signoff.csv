name,figure,value
mcb_base,bench_broadcast_flits_per_cycle,8
mcb_base,bench_completion_latency_cycles,3
mcb_base,bench_cycles,2491
mcb_base,bench_disjoint_flits_per_cycle,4
mcb_base,bench_uncontended_latency_cycles,6
mcb_base,cell_area_um2,7457.35
mcb_base,core_area_um2,23045.5
mcb_base,die_area_um2,23724.7
mcb_base,excepted_endpoints,1580
mcb_base,exceptions,10
mcb_base,hold_slack_ns,0.005905
mcb_base,max_delays_ns,0.909
mcb_base,period_ns,0.909
mcb_base,power_mw,112.9
mcb_base,setup_slack_ns,0.096443
mcb_base,synth_cells,35318
mcb_base,timed_endpoints,46119
mcb_base,wire_length_um,467055
mcb_final,bench_broadcast_flits_per_cycle,8
mcb_final,bench_completion_latency_cycles,3
mcb_final,bench_cycles,2865
mcb_final,bench_disjoint_flits_per_cycle,4
mcb_final,bench_uncontended_latency_cycles,6
mcb_final,cell_area_um2,8529.66
mcb_final,core_area_um2,23045.5
mcb_final,die_area_um2,23724.7
mcb_final,excepted_endpoints,3652
mcb_final,exceptions,10
mcb_final,hold_slack_ns,0.00713
mcb_final,max_delays_ns,0.909
mcb_final,period_ns,0.909
mcb_final,power_mw,110.582
mcb_final,setup_slack_ns,0.073512
mcb_final,synth_cells,40268
mcb_final,timed_endpoints,52345
mcb_final,wire_length_um,506307
