source [file join [file dirname [info script]] setup.tcl]

set clock_tree_built 1
load_stage eco
check_placement

# HAND-OFF
# Extraction drops the router's patches, so the database, DEF and netlist are written first.
save_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/trc_top.spef
report_stage_slack final

set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} { incr cells }
}
puts "FINAL $cells cells without fill and taps"
