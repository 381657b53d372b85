name,figure,value
mcb_base,bench_broadcast_flits_per_cycle,8
mcb_base,bench_completion_latency_cycles,2
mcb_base,bench_cycles,2489
mcb_base,bench_disjoint_flits_per_cycle,4
mcb_base,bench_uncontended_latency_cycles,6
mcb_base,cell_area_um2,7901.03
mcb_base,core_area_um2,23882.5
mcb_base,die_area_um2,24573.8
mcb_base,excepted_endpoints,1580
mcb_base,exceptions,10
mcb_base,hold_slack_ns,0.005092
mcb_base,max_delays_ns,0.909
mcb_base,period_ns,0.909
mcb_base,power_mw,113.875
mcb_base,setup_slack_ns,0.076989
mcb_base,synth_cells,38142
mcb_base,timed_endpoints,48454
mcb_base,wire_length_um,495012
