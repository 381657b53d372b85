name,figure,value
mcb_base,bench_broadcast_flits_per_cycle,8
mcb_base,bench_completion_latency_cycles,3
mcb_base,bench_cycles,2491
mcb_base,bench_disjoint_flits_per_cycle,4
mcb_base,bench_uncontended_latency_cycles,6
mcb_base,cell_area_um2,7950.17
mcb_base,core_area_um2,23882.5
mcb_base,die_area_um2,24573.8
mcb_base,excepted_endpoints,1580
mcb_base,exceptions,10
mcb_base,hold_slack_ns,0.003875
mcb_base,max_delays_ns,0.909
mcb_base,period_ns,0.909
mcb_base,power_mw,113.98
mcb_base,setup_slack_ns,0.074756
mcb_base,synth_cells,37549
mcb_base,timed_endpoints,48774
mcb_base,wire_length_um,487914
mcb_final,bench_broadcast_flits_per_cycle,8
mcb_final,bench_completion_latency_cycles,3
mcb_final,bench_cycles,2865
mcb_final,bench_disjoint_flits_per_cycle,4
mcb_final,bench_uncontended_latency_cycles,6
mcb_final,cell_area_um2,8998.16
mcb_final,core_area_um2,23882.5
mcb_final,die_area_um2,24573.8
mcb_final,excepted_endpoints,3652
mcb_final,exceptions,10
mcb_final,hold_slack_ns,0.007678
mcb_final,max_delays_ns,0.909
mcb_final,period_ns,0.909
mcb_final,power_mw,111.523
mcb_final,setup_slack_ns,0.079424
mcb_final,synth_cells,42433
mcb_final,timed_endpoints,54950
mcb_final,wire_length_um,525537
