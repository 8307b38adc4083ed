name,figure,value
rxdsp,bench_cycles,10498
rxdsp,bench_rs_bits_per_cycle,9
rxdsp,bench_tr_latency_cycles,8
rxdsp,cell_area_um2,663816
rxdsp,core_area_um2,2.15868e+06
rxdsp,die_area_um2,2.20904e+06
rxdsp,excepted_endpoints,12222
rxdsp,exceptions,10
rxdsp,hold_slack_ns,0.073799
rxdsp,max_delays_ns,68
rxdsp,period_ns,8
rxdsp,power_mw,38.2523
rxdsp,setup_slack_ns,0.22449
rxdsp,synth_cells,38754
rxdsp,timed_endpoints,25782
rxdsp,wire_length_um,2.40578e+06
rxdsp_compact,bench_cycles,10498
rxdsp_compact,bench_rs_bits_per_cycle,9
rxdsp_compact,bench_tr_latency_cycles,8
rxdsp_compact,cell_area_um2,670161
rxdsp_compact,core_area_um2,1.79666e+06
rxdsp_compact,die_area_um2,1.84263e+06
rxdsp_compact,excepted_endpoints,12222
rxdsp_compact,exceptions,10
rxdsp_compact,hold_slack_ns,0.08442
rxdsp_compact,max_delays_ns,68
rxdsp_compact,period_ns,8
rxdsp_compact,power_mw,38.5751
rxdsp_compact,setup_slack_ns,0.471459
rxdsp_compact,synth_cells,38754
rxdsp_compact,timed_endpoints,25797
rxdsp_compact,wire_length_um,2.34903e+06
rxdsp_compact_eco2,bench_cycles,10498
rxdsp_compact_eco2,bench_rs_bits_per_cycle,9
rxdsp_compact_eco2,bench_tr_latency_cycles,8
rxdsp_compact_eco2,cell_area_um2,670161
rxdsp_compact_eco2,core_area_um2,1.79666e+06
rxdsp_compact_eco2,die_area_um2,1.84263e+06
rxdsp_compact_eco2,excepted_endpoints,12222
rxdsp_compact_eco2,exceptions,10
rxdsp_compact_eco2,hold_slack_ns,0.08442
rxdsp_compact_eco2,max_delays_ns,68
rxdsp_compact_eco2,period_ns,8
rxdsp_compact_eco2,power_mw,38.5975
rxdsp_compact_eco2,setup_slack_ns,0.471458
rxdsp_compact_eco2,synth_cells,39394
rxdsp_compact_eco2,timed_endpoints,25797
rxdsp_compact_eco2,wire_length_um,2.35145e+06
rxdsp_sram2048,bench_cycles,10498
rxdsp_sram2048,bench_rs_bits_per_cycle,9
rxdsp_sram2048,bench_tr_latency_cycles,8
rxdsp_sram2048,cell_area_um2,658914
rxdsp_sram2048,core_area_um2,1.67378e+06
rxdsp_sram2048,die_area_um2,1.71816e+06
rxdsp_sram2048,excepted_endpoints,11908
rxdsp_sram2048,exceptions,12
rxdsp_sram2048,hold_slack_ns,0.083607
rxdsp_sram2048,max_delays_ns,68
rxdsp_sram2048,multicycles,3
rxdsp_sram2048,period_ns,8
rxdsp_sram2048,power_mw,38.2776
rxdsp_sram2048,setup_slack_ns,0.43253
rxdsp_sram2048,synth_cells,39487
rxdsp_sram2048,timed_endpoints,24013
rxdsp_sram2048,wire_length_um,2.20439e+06
