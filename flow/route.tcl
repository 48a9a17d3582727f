source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rules.tcl]

set clock_tree_built 1
load_stage cts
add_shift_mode
pad_complex_cells
hold_clock_trunks
unset_case_analysis [get_ports scan_en]

set report_dir $build/route/reports
file mkdir $report_dir

# GLOBAL ROUTE
# The reserved M6 and M7 tracks are obstructions already, so their capacity is gone before
# any adjustment. M2 and M3 carry the pin access under the padded cells and keep more in
# hand for the detailed router. The block is shallow, so most of its wire runs east to west:
# at run R2 the horizontal M4 and M6 were 67% and 58% used against 21% and 10% on M5 and
# M7, and the detailed router closed with no violation. The horizontal layers above M2
# therefore keep less in hand than the vertical ones.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.20
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage_slack route_global
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
detailed_placement
check_placement

# The repair adds about 1,500 buffers and resizes about 16,000 cells. Routed again
# incrementally, the block was left 248 tracks over the adjusted capacity (run R3), against
# 52 when every net is routed afresh, so the global route is made again from the start.
global_route -congestion_report_file $report_dir/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_stage_slack route_global

# ANTENNAS
# ASAP7 has no antenna rules, so this finds nothing; the step stays for a kit that has them.
check_antennas -report_file $report_dir/antenna.rpt

# DETAILED ROUTE
# Signals stay on M2 to M7, and M1 carries only the ways into pins. Where the router can
# stop itself, a route that has not closed after 30 minutes is stopped, with its violations
# in the report.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 {*}[run_hook route_time_limit 1800] \
  -output_drc $report_dir/drc.rpt -verbose 1
puts "ROUTE detailed route violations: [detailed_route_num_drvs]"

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Extraction drops the router's patches, so the stage is written first.
save_stage route

# REPORTS
extract_routed route
report_stage_slack route
report_wire_length -detailed_route -summary -file $report_dir/wire.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
