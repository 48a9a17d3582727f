source [file join [file dirname [info script]] setup.tcl]

# One corner a session. With several loaded, the fast model takes the slow clock-to-output and
# hides hold misses at the top.
if {[llength $corners] != 1} {
  puts "VIEWS FAIL one corner a session, CORNERS is '$corners'"
  exit 1
}
set corner [lindex $corners 0]
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set sdc_files [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
if {![dict exists $sdc_files $mode]} {
  puts "VIEWS FAIL unknown mode '$mode'"
  exit 1
}
set views $build/views
file mkdir $views

# The views are timed without the input drivers, so that neither the SDC nor the models carry
# a driving cell that the top would count again.
set timing_view 1
set clock_tree_built 1
read_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build/final/trc_top.odb"}]
set_mode $mode
read_sdc [dict get $sdc_files $mode]
set_parasitics

# CONSTRAINTS, NETLIST AND ABSTRACT
# Each mode's slow session writes its constraints. The netlist and abstract are the same at
# every corner, so the slow functional session writes them. Extraction drops the router's
# patches, so they are written ahead of it.
if {$corner eq "ss"} {
  set constraints $views/trc_top[expr {$mode eq "func" ? "" : "_$mode"}].sdc
  write_sdc $constraints
  set handle [open $constraints]
  set drivers [regexp -line {^\s*set_driving_cell} [read $handle]]
  close $handle
  if {$drivers} {
    puts "VIEWS FAIL $constraints sets a driving cell"
    exit 1
  }
}
if {$corner eq "ss" && $mode eq "func"} {
  write_verilog $views/trc_top.v

  # Every layer is closed over the die. The reserved M6 and M7 tracks are cut open afterwards
  # by scripts/lef_reserved_tracks.py.
  write_abstract_lef -bloat_occupied_layers $views/trc_top_uncut.lef
}

# PARASITICS
# The kit's rules hold one RC model, so every corner's SPEF is the same extraction. The shift
# session of a corner reads the SPEF that its functional session wrote.
if {$mode eq "func"} {
  extract_routed views
  file rename -force $views/trc_top.spef $views/trc_top_$corner.spef
} else {
  if {![file exists $views/trc_top_$corner.spef]} {
    puts "VIEWS FAIL no $views/trc_top_$corner.spef from the functional session"
    exit 1
  }
  read_spef $views/trc_top_$corner.spef
}
report_parasitic_annotation

# TIMING MODEL
set name trc_top_${mode}_$corner
write_timing_model -scene $corner -library_name $name -cell_name trc_top $views/$name.lib
puts [format "VIEWS %s %s without input drivers: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [worst_slack -max] [worst_slack -min]]
