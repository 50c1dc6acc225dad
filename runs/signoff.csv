name,figure,value
khaki_mma,bench_macs_peak,512
khaki_mma,bench_macs_per_cycle,495.5
khaki_mma,cell_area_um2,7719.83
khaki_mma,core_area_um2,267168
khaki_mma,die_area_um2,269414
khaki_mma,excepted_endpoints,652
khaki_mma,exceptions,8
khaki_mma,hold_slack_ns,0.003124
khaki_mma,mac_utilization,0.967773
khaki_mma,max_delays_ns,1
khaki_mma,period_ns,1
khaki_mma,power_mw,248.639
khaki_mma,setup_slack_ns,0.021295
khaki_mma,synth_cells,33171
khaki_mma,timed_endpoints,56076
khaki_mma,wire_length_um,742938
khaki_mma_eco,bench_macs_peak,512
khaki_mma_eco,bench_macs_per_cycle,495.5
khaki_mma_eco,cell_area_um2,7730.01
khaki_mma_eco,core_area_um2,267168
khaki_mma_eco,die_area_um2,269414
khaki_mma_eco,excepted_endpoints,34198
khaki_mma_eco,exceptions,8
khaki_mma_eco,hold_slack_ns,0.003115
khaki_mma_eco,mac_utilization,0.967773
khaki_mma_eco,max_delays_ns,11
khaki_mma_eco,period_ns,1
khaki_mma_eco,power_mw,248.662
khaki_mma_eco,setup_slack_ns,0.023813
khaki_mma_eco,synth_cells,33230
khaki_mma_eco,timed_endpoints,67318
khaki_mma_eco,wire_length_um,745494
mma_tile,bench_macs_peak,512
mma_tile,bench_macs_per_cycle,495.5
mma_tile,cell_area_um2,4330.46
mma_tile,core_area_um2,7231.68
mma_tile,die_area_um2,7614.26
mma_tile,excepted_endpoints,0
mma_tile,exceptions,1
mma_tile,hold_slack_ns,0.007004
mma_tile,period_ns,1
mma_tile,power_mw,9.09488
mma_tile,setup_slack_ns,0.032582
mma_tile,synth_cells,25934
mma_tile,timed_endpoints,27750
mma_tile,wire_length_um,142150
