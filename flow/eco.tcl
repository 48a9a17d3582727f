source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rules.tcl]

set clock_tree_built 1
load_stage route
pad_complex_cells
hold_clock_trunks
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set report_dir $build/eco/reports
file mkdir $report_dir

# MISSES ON THE ROUTED BLOCK
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage_slack eco_before
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts "ECO $setup_misses setup and $hold_misses hold endpoints miss"

# REPAIR
# Cells that stand are locked, so that legalizing moves only new and resized cells. The
# incremental global route then gives new guides to the nets whose pins changed, and the
# detailed router reroutes those alone.
if {$setup_misses || $hold_misses} {
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set masters $inst [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
  }

  global_route -start_incremental
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  if {$setup_misses} { repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_last_gasp }
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 2 -max_buffer_percent 2
  bar_cells
  dict for {inst master} $masters {
    if {[[$inst getMaster] getName] ne $master} { $inst setPlacementStatus PLACED }
  }
  detailed_placement
  dict for {inst master} $masters {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  global_route -end_incremental

  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 1200 \
    -output_drc $report_dir/drc.rpt -verbose 1
  puts "ECO detailed route violations: [detailed_route_num_drvs]"
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
} else {
  puts "ECO nothing to repair"
}
check_placement

save_stage eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage_slack eco
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_ff.rpt
