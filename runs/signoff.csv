name,figure,value
trc,bench_records_per_cycle,1
trc,bench_stall_low_buffer_cycles,0
trc,cell_area_um2,13377.2
trc,core_area_um2,49268.7
trc,die_area_um2,49268.7
trc,excepted_endpoints,2200
trc,exceptions,28
trc,hold_slack_ns,0.006136
trc,max_delays_ns,15.9397
trc,period_ns,0.689655
trc,power_mw,184.012
trc,setup_slack_ns,0.02365
trc,synth_cells,58640
trc,timed_endpoints,78376
trc,wire_length_um,1.16432e+06
