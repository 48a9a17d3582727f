source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rules.tcl]

set clock_tree_built 1
load_stage route_global
add_shift_mode
pad_complex_cells
hold_clock_trunks
unset_case_analysis [get_ports scan_en]

set report_dir $build/route/reports
file mkdir $report_dir

# GLOBAL ROUTE
# The repair adds about 1,500 buffers and resizes about 16,000 cells. Routed again
# incrementally, the block was left 248 tracks over the adjusted capacity (run R3), against
# 52 when every net is routed afresh. In the session of the repair, even a route from the
# start kept 45 to 56 tracks over, and in a session of its own 27, so the repaired block is
# routed here in a new session. Nets are routed without regard to their slack, which left
# 17 tracks over on the same placement (run R11).
global_routing_adjustments
global_route -critical_nets_percentage 0 -congestion_report_file $report_dir/congestion.rpt -verbose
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
