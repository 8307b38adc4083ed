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
rxdsp_eco1,bench_cycles,10498
rxdsp_eco1,bench_rs_bits_per_cycle,9
rxdsp_eco1,bench_tr_latency_cycles,8
rxdsp_eco1,cell_area_um2,650914
rxdsp_eco1,core_area_um2,2.15868e+06
rxdsp_eco1,die_area_um2,2.20904e+06
rxdsp_eco1,excepted_endpoints,11550
rxdsp_eco1,exceptions,10
rxdsp_eco1,hold_slack_ns,0.060382
rxdsp_eco1,max_delays_ns,68
rxdsp_eco1,period_ns,8
rxdsp_eco1,power_mw,43.0312
rxdsp_eco1,setup_slack_ns,0.198286
rxdsp_eco1,synth_cells,37519
rxdsp_eco1,timed_endpoints,24784
rxdsp_eco1,wire_length_um,2.51522e+06
