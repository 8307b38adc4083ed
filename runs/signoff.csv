name,figure,value
rxdsp,bench_cycles,10498
rxdsp,bench_rs_bits_per_cycle,9
rxdsp,bench_tr_latency_cycles,8
rxdsp,cell_area_um2,650657
rxdsp,core_area_um2,2.15868e+06
rxdsp,die_area_um2,2.20904e+06
rxdsp,excepted_endpoints,11560
rxdsp,exceptions,10
rxdsp,hold_slack_ns,0.0834
rxdsp,max_delays_ns,68
rxdsp,period_ns,8
rxdsp,power_mw,38.0223
rxdsp,setup_slack_ns,0.546763
rxdsp,synth_cells,38121
rxdsp,timed_endpoints,24934
rxdsp,wire_length_um,2.32049e+06
