name,figure,value
trc,bench_records_per_cycle,1
trc,bench_stall_low_buffer_cycles,0
trc,cell_area_um2,13444.7
trc,core_area_um2,51060.3
trc,die_area_um2,51060.3
trc,excepted_endpoints,2200
trc,exceptions,28
trc,hold_slack_ns,0.005763
trc,max_delays_ns,15.9397
trc,period_ns,0.689655
trc,power_mw,184.665
trc,setup_slack_ns,0.020699
trc,synth_cells,58640
trc,timed_endpoints,78376
trc,wire_length_um,1.25759e+06
