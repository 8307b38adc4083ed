name,figure,value
rxdsp,bench_cycles,10466
rxdsp,bench_rs_bits_per_cycle,9
rxdsp,bench_tr_latency_cycles,8
rxdsp,cell_area_um2,632084
rxdsp,core_area_um2,2.15868e+06
rxdsp,die_area_um2,2.20904e+06
rxdsp,excepted_endpoints,11178
rxdsp,exceptions,10
rxdsp,hold_slack_ns,0.060848
rxdsp,max_delays_ns,68
rxdsp,period_ns,8
rxdsp,power_mw,41.8149
rxdsp,setup_slack_ns,0.70022
rxdsp,synth_cells,36700
rxdsp,timed_endpoints,23896
rxdsp,wire_length_um,2.31363e+06
