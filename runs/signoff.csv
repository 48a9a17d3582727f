name,figure,value
trc,bench_records_per_cycle,1
trc,bench_stall_low_buffer_cycles,0
trc,cell_area_um2,13642.9
trc,core_area_um2,49268.7
trc,die_area_um2,49268.7
trc,excepted_endpoints,2286
trc,exceptions,27
trc,hold_slack_ns,0.00732
trc,max_delays_ns,15.9397
trc,period_ns,0.689655
trc,power_mw,109.505
trc,setup_slack_ns,0.020522
trc,synth_cells,59113
trc,timed_endpoints,98822
trc,wire_length_um,1.16459e+06
trc_eco1,bench_records_per_cycle,1
trc_eco1,bench_stall_low_buffer_cycles,0
trc_eco1,cell_area_um2,13419.9
trc_eco1,core_area_um2,49268.7
trc_eco1,die_area_um2,49268.7
trc_eco1,excepted_endpoints,2264
trc_eco1,exceptions,28
trc_eco1,hold_slack_ns,0.006222
trc_eco1,max_delays_ns,15.9397
trc_eco1,period_ns,0.689655
trc_eco1,power_mw,184.038
trc_eco1,setup_slack_ns,0.013365
trc_eco1,synth_cells,58767
trc_eco1,timed_endpoints,78604
trc_eco1,wire_length_um,1.16873e+06
trc_eco2,bench_records_per_cycle,1
trc_eco2,bench_stall_low_buffer_cycles,0
trc_eco2,cell_area_um2,13512.8
trc_eco2,core_area_um2,49268.7
trc_eco2,die_area_um2,49268.7
trc_eco2,excepted_endpoints,2272
trc_eco2,exceptions,27
trc_eco2,hold_slack_ns,0.00423
trc_eco2,max_delays_ns,15.9397
trc_eco2,period_ns,0.689655
trc_eco2,power_mw,109.107
trc_eco2,setup_slack_ns,0.026983
trc_eco2,synth_cells,58752
trc_eco2,timed_endpoints,97805
trc_eco2,wire_length_um,1.17785e+06
