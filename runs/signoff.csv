name,figure,value
valleybrook,bench_beam_rate_msps,983.04
valleybrook,bench_cascade_latency_cycles,4
valleybrook,bench_loop_latency_cycles,30
valleybrook,cell_area_um2,8610.7
valleybrook,core_area_um2,25660.8
valleybrook,die_area_um2,25866.1
valleybrook,excepted_endpoints,0
valleybrook,exceptions,4
valleybrook,hold_slack_ns,0.006101
valleybrook,period_ns,0.8138
valleybrook,power_mw,60.0189
valleybrook,setup_slack_ns,0.016058
valleybrook,synth_cells,57307
valleybrook,timed_endpoints,32756
valleybrook,wire_length_um,300644
