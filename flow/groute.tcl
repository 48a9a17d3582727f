source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rules.tcl]

set clock_tree_built 1
load_stage cts
add_shift_mode
pad_complex_cells
hold_clock_trunks
unset_case_analysis [get_ports scan_en]

set report_dir $build/route_global/reports
file mkdir $report_dir

# GLOBAL ROUTE
global_routing_adjustments
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage_slack route_global
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
detailed_placement
check_placement

save_stage route_global
