name,figure,value
blackthorn,bench_aligned_swaps,81
blackthorn,bench_cycles,9990
blackthorn,bench_latency_cycles,5
blackthorn,bench_throughput_gbps,108.108
blackthorn,cell_area_um2,7695.22
blackthorn,core_area_um2,71646.3
blackthorn,die_area_um2,71646.3
blackthorn,excepted_endpoints,30782
blackthorn,exceptions,15
blackthorn,hold_slack_ns,0.009697
blackthorn,max_delays_ns,12.888
blackthorn,period_ns,0.888
blackthorn,power_mw,97.4812
blackthorn,setup_slack_ns,0.031749
blackthorn,synth_cells,21158
blackthorn,timed_endpoints,74518
blackthorn,wire_length_um,1.00165e+06
blackthorn_g20,bench_aligned_swaps,80
blackthorn_g20,bench_cycles,10578
blackthorn_g20,bench_latency_cycles,5
blackthorn_g20,bench_throughput_gbps,120
blackthorn_g20,cell_area_um2,8145.98
blackthorn_g20,core_area_um2,71646.3
blackthorn_g20,die_area_um2,71646.3
blackthorn_g20,excepted_endpoints,30782
blackthorn_g20,exceptions,15
blackthorn_g20,hold_slack_ns,0.009303
blackthorn_g20,max_delays_ns,12.8
blackthorn_g20,period_ns,0.8
blackthorn_g20,power_mw,116.108
blackthorn_g20,setup_slack_ns,0.010049
blackthorn_g20,synth_cells,21125
blackthorn_g20,timed_endpoints,74518
blackthorn_g20,wire_length_um,1.00058e+06
blackthorn_metal_trial,bench_aligned_swaps,81
blackthorn_metal_trial,bench_cycles,9990
blackthorn_metal_trial,bench_latency_cycles,5
blackthorn_metal_trial,bench_throughput_gbps,108.108
blackthorn_metal_trial,cell_area_um2,7695.22
blackthorn_metal_trial,core_area_um2,71646.3
blackthorn_metal_trial,die_area_um2,71646.3
blackthorn_metal_trial,excepted_endpoints,30782
blackthorn_metal_trial,exceptions,15
blackthorn_metal_trial,hold_slack_ns,0.007692
blackthorn_metal_trial,max_delays_ns,12.888
blackthorn_metal_trial,period_ns,0.888
blackthorn_metal_trial,power_mw,97.4811
blackthorn_metal_trial,setup_slack_ns,0.034062
blackthorn_metal_trial,synth_cells,21154
blackthorn_metal_trial,timed_endpoints,74522
blackthorn_metal_trial,wire_length_um,1.00199e+06
eq_tile,bench_cycles,19483
eq_tile,bench_latency_cycles,4
eq_tile,bench_throughput_gbps,6.757
eq_tile,cell_area_um2,1447.52
eq_tile,core_area_um2,2325.35
eq_tile,die_area_um2,2430.68
eq_tile,excepted_endpoints,0
eq_tile,exceptions,2
eq_tile,hold_slack_ns,0.005631
eq_tile,period_ns,0.888
eq_tile,power_mw,4.08135
eq_tile,setup_slack_ns,0.029801
eq_tile,synth_cells,7896
eq_tile,timed_endpoints,3522
eq_tile,wire_length_um,39425.9
eq_tile_g20,bench_cycles,19483
eq_tile_g20,bench_latency_cycles,4
eq_tile_g20,bench_throughput_gbps,7.5
eq_tile_g20,cell_area_um2,1449.49
eq_tile_g20,core_area_um2,2325.35
eq_tile_g20,die_area_um2,2430.68
eq_tile_g20,excepted_endpoints,0
eq_tile_g20,exceptions,2
eq_tile_g20,hold_slack_ns,0.005059
eq_tile_g20,period_ns,0.8
eq_tile_g20,power_mw,4.7095
eq_tile_g20,setup_slack_ns,0.014485
eq_tile_g20,synth_cells,7896
eq_tile_g20,timed_endpoints,3522
eq_tile_g20,wire_length_um,39712.5
