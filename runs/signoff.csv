name,figure,value
rop_slice,bench_blocks_per_kcycle,1000
rop_slice,bench_drain_cycles,190
rop_slice,bench_evict_latency_max,8
rop_slice,bench_merge_latency_max,8
rop_slice,bench_quads_per_kcycle,4000
rop_slice,cell_area_um2,5892.92
rop_slice,core_area_um2,17810.7
rop_slice,die_area_um2,18113.7
rop_slice,excepted_endpoints,0
rop_slice,exceptions,2
rop_slice,hold_slack_ns,-0.064515
rop_slice,period_ns,0.938
rop_slice,power_mw,56.7172
rop_slice,setup_slack_ns,-0.054348
rop_slice,synth_cells,34628
rop_slice,timed_endpoints,33140
rop_slice,wire_length_um,343610
rop_write,bench_blocks_per_kcycle,1000
rop_write,bench_drain_cycles,190
rop_write,bench_evict_latency_max,8
rop_write,bench_merge_latency_max,8
rop_write,bench_quads_per_kcycle,4000
rop_write,cell_area_um2,8455.66
rop_write,core_area_um2,91354.3
rop_write,die_area_um2,92748.4
rop_write,die_aspect,2.02828
rop_write,excepted_endpoints,0
rop_write,exceptions,2
rop_write,hold_slack_ns,-0.035164
rop_write,period_ns,0.938
rop_write,power_mw,264.269
rop_write,setup_slack_ns,-0.227048
rop_write,synth_cells,43969
rop_write,timed_endpoints,47404
rop_write,wire_length_um,895014
