source [file join [file dirname [info script]] setup.tcl]

# One corner a session. With several loaded, the fast model takes the slow clock-to-output and
# hides hold misses at the top.
if {[llength $corners] != 1} {
  puts "VIEWS FAIL one corner a session, CORNERS is '$corners'"
  exit 1
}
set corner [lindex $corners 0]
set views $build/views
file mkdir $views

# The views are timed without the input drivers, so that neither the SDC nor the models carry
# a driving cell that the top would count again.
set timing_view 1
set clock_tree_built 1
load_stage final

# CONSTRAINTS, NETLIST AND ABSTRACT
# These are the same at every corner, so the slow session writes them. Extraction drops the
# router's patches, so they are written ahead of it.
if {$corner eq "ss"} {
  write_sdc $views/trc_top.sdc
  set handle [open $views/trc_top.sdc]
  set drivers [regexp -line {^\s*set_driving_cell} [read $handle]]
  close $handle
  if {$drivers} {
    puts "VIEWS FAIL $views/trc_top.sdc sets a driving cell"
    exit 1
  }
  write_verilog $views/trc_top.v

  # Every layer is closed over the die. The reserved M6 and M7 tracks are cut open afterwards
  # by scripts/lef_reserved_tracks.py.
  write_abstract_lef -bloat_occupied_layers $views/trc_top_uncut.lef
}

# PARASITICS
# The kit's rules hold one RC model, so every corner's SPEF is the same extraction.
extract_routed views
file rename -force $views/trc_top.spef $views/trc_top_$corner.spef
report_parasitic_annotation

# TIMING MODEL
write_timing_model -scene $corner -library_name trc_top_$corner -cell_name trc_top $views/trc_top_$corner.lib
puts [format "VIEWS %s without input drivers: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
