name,figure,value
valleybrook,bench_beam_rate_msps,983.04
valleybrook,bench_cascade_latency_cycles,4
valleybrook,bench_loop_latency_cycles,30
valleybrook,cell_area_um2,8873.2
valleybrook,core_area_um2,25660.8
valleybrook,die_area_um2,25866.1
valleybrook,excepted_endpoints,0
valleybrook,exceptions,4
valleybrook,hold_slack_ns,0.003069
valleybrook,period_ns,0.8138
valleybrook,power_mw,60.9545
valleybrook,setup_slack_ns,0.020167
valleybrook,synth_cells,57534
valleybrook,timed_endpoints,34686
valleybrook,wire_length_um,312973
valleybrook_eco,bench_beam_rate_msps,983.04
valleybrook_eco,bench_cascade_latency_cycles,4
valleybrook_eco,bench_loop_latency_cycles,30
valleybrook_eco,cell_area_um2,8684.64
valleybrook_eco,core_area_um2,25660.8
valleybrook_eco,die_area_um2,25866.1
valleybrook_eco,excepted_endpoints,0
valleybrook_eco,exceptions,4
valleybrook_eco,hold_slack_ns,0.002951
valleybrook_eco,period_ns,0.8138
valleybrook_eco,power_mw,59.6151
valleybrook_eco,setup_slack_ns,0.020276
valleybrook_eco,synth_cells,57307
valleybrook_eco,timed_endpoints,32928
valleybrook_eco,wire_length_um,303894
