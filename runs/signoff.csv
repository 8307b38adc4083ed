name,figure,value
rxdsp,bench_cycles,10498
rxdsp,bench_rs_bits_per_cycle,9
rxdsp,bench_tr_latency_cycles,8
rxdsp,cell_area_um2,677492
rxdsp,core_area_um2,2.15868e+06
rxdsp,die_area_um2,2.20904e+06
rxdsp,excepted_endpoints,12054
rxdsp,exceptions,10
rxdsp,hold_slack_ns,0.055781
rxdsp,max_delays_ns,68
rxdsp,period_ns,8
rxdsp,power_mw,38.2982
rxdsp,setup_slack_ns,0.552127
rxdsp,synth_cells,40057
rxdsp,timed_endpoints,25944
rxdsp,wire_length_um,2.37897e+06
rxdsp_compact,bench_cycles,10498
rxdsp_compact,bench_rs_bits_per_cycle,9
rxdsp_compact,bench_tr_latency_cycles,8
rxdsp_compact,cell_area_um2,676200
rxdsp_compact,core_area_um2,1.79666e+06
rxdsp_compact,die_area_um2,1.84263e+06
rxdsp_compact,excepted_endpoints,12054
rxdsp_compact,exceptions,10
rxdsp_compact,hold_slack_ns,0.046452
rxdsp_compact,max_delays_ns,68
rxdsp_compact,period_ns,8
rxdsp_compact,power_mw,38.2877
rxdsp_compact,setup_slack_ns,0.087327
rxdsp_compact,synth_cells,38737
rxdsp_compact,timed_endpoints,25959
rxdsp_compact,wire_length_um,2.40985e+06
rxdsp_compact_eco2,bench_cycles,10498
rxdsp_compact_eco2,bench_rs_bits_per_cycle,9
rxdsp_compact_eco2,bench_tr_latency_cycles,8
rxdsp_compact_eco2,cell_area_um2,676200
rxdsp_compact_eco2,core_area_um2,1.79666e+06
rxdsp_compact_eco2,die_area_um2,1.84263e+06
rxdsp_compact_eco2,excepted_endpoints,12054
rxdsp_compact_eco2,exceptions,10
rxdsp_compact_eco2,hold_slack_ns,0.046525
rxdsp_compact_eco2,max_delays_ns,68
rxdsp_compact_eco2,period_ns,8
rxdsp_compact_eco2,power_mw,38.3114
rxdsp_compact_eco2,setup_slack_ns,0.08568
rxdsp_compact_eco2,synth_cells,38768
rxdsp_compact_eco2,timed_endpoints,25959
rxdsp_compact_eco2,wire_length_um,2.41182e+06
rxdsp_sram2048,bench_cycles,10498
rxdsp_sram2048,bench_rs_bits_per_cycle,9
rxdsp_sram2048,bench_tr_latency_cycles,8
rxdsp_sram2048,cell_area_um2,657415
rxdsp_sram2048,core_area_um2,1.67378e+06
rxdsp_sram2048,die_area_um2,1.71816e+06
rxdsp_sram2048,excepted_endpoints,11740
rxdsp_sram2048,exceptions,12
rxdsp_sram2048,hold_slack_ns,0.088439
rxdsp_sram2048,max_delays_ns,68
rxdsp_sram2048,multicycles,3
rxdsp_sram2048,period_ns,8
rxdsp_sram2048,power_mw,37.9822
rxdsp_sram2048,setup_slack_ns,0.288348
rxdsp_sram2048,synth_cells,39155
rxdsp_sram2048,timed_endpoints,24172
rxdsp_sram2048,wire_length_um,2.18997e+06
