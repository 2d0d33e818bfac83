name,figure,value
seginus_vrf,bench_cycles,8737
seginus_vrf,bench_operand_latency_cycles,7
seginus_vrf,bench_virus_from_ns,350
seginus_vrf,bench_virus_to_ns,8548
seginus_vrf,bench_wave32_per_kcycle,1000
seginus_vrf,bench_wave64_per_kcycle,500
seginus_vrf,cell_area_um2,5119.66
seginus_vrf,core_area_um2,121660
seginus_vrf,die_area_um2,122254
seginus_vrf,excepted_endpoints,1002
seginus_vrf,exceptions,9
seginus_vrf,hold_slack_ns,0.004887
seginus_vrf,max_delays_ns,11
seginus_vrf,period_ns,1
seginus_vrf,power_mw,250.924
seginus_vrf,setup_slack_ns,0.014844
seginus_vrf,synth_cells,23201
seginus_vrf,timed_endpoints,58159
seginus_vrf,wire_length_um,663388
vrf_slice,bench_cycles,8737
vrf_slice,bench_operand_latency_cycles,7
vrf_slice,bench_virus_from_ns,350
vrf_slice,bench_virus_to_ns,8548
vrf_slice,bench_wave32_per_kcycle,1000
vrf_slice,bench_wave64_per_kcycle,500
vrf_slice,cell_area_um2,3074.13
vrf_slice,core_area_um2,9006.94
vrf_slice,die_area_um2,9069.93
vrf_slice,excepted_endpoints,0
vrf_slice,exceptions,5
vrf_slice,hold_slack_ns,0.002878
vrf_slice,period_ns,1
vrf_slice,power_mw,27.3163
vrf_slice,setup_slack_ns,0.01205
vrf_slice,synth_cells,19150
vrf_slice,timed_endpoints,23416
vrf_slice,wire_length_um,242782
