source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rules.tcl]

set clock_tree_built 1
load_stage final
add_shift_mode
pad_complex_cells
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build/eco1/reports
file mkdir $report_dir
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 {*}[run_hook route_time_limit 1800] \
  -output_drc $report_dir/drc.rpt]

# MARGINS
# Only what the change adds is repaired. Setup is repaired to zero, so that no path of the
# release is touched for margin alone, and hold to 7 ps, which leaves about 5 ps at sign-off.
set setup_margin 0
set hold_margin 7

# EDIT RECORD
# Every net whose pins the edit script changes is routed again, and nothing else.
set eco_touched {}
set eco_cells {}
set eco_scan_flops {}
set eco_removed {}

proc eco_connect {iterm net} {
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
}

proc eco_disconnect {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} { dict set ::eco_touched [$net getName] 1 }
  $iterm disconnect
}

proc eco_remove {inst} {
  dict set ::eco_removed $inst 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::eco_touched [$net getName] 1 }
  }
  odb::dbInst_destroy $inst
}

# FROZEN CELLS
# Every cell of the release is locked while the new cells are legalized, and marked so that
# repair neither resizes nor removes it. The fill is taken out and put back by name where no
# new cell landed, so that only the fill under new cells changes.
set fill_record {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  lappend fill_record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend frozen $inst
}
global_route -start_incremental

# CHANGE
source $build/eco1/edits.tcl
set added [llength $eco_cells]
set frozen [lmap inst $frozen { expr {[dict exists $eco_removed $inst] ? [continue] : $inst} }]
set eco_set {}
foreach inst $eco_cells { dict set eco_set $inst 1 }
foreach inst $eco_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} { [[$inst findITerm GCLK] getNet] setSigType CLOCK }
}
puts "ECO1 $added cells added, [dict size $eco_touched] nets touched by the edits"

# PLACEMENT
detailed_placement
check_placement
puts "ECO1 new cells legalized"

# REPAIR OF THE NEW NETS
# Cells of the release are not touched, so buffers go only onto the nets that the change made
# or extended. The estimate is taken from the placement for every net.
set_dont_touch [get_cells *]
unset_dont_touch [lmap inst $eco_cells { get_cells [$inst getName] }]
proc free_touched_nets {} {
  set_dont_touch [get_nets *]
  foreach name [dict keys $::eco_touched] {
    set net [get_nets -quiet $name]
    if {$net ne ""} { unset_dont_touch $net }
  }
}
free_touched_nets
estimate_parasitics -placement
repair_design
set buffered 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $eco_set $inst]} {
    incr buffered
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set eco_touched [$net getName] 1 }
    }
  }
}
puts "ECO1 $buffered cells from design repair"
detailed_placement
check_placement

# ROUTING OF THE TOUCHED NETS
hold_clock_trunks
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route {*}$route_args -verbose 1
puts "ECO1 [dict size $eco_touched] nets routed again, detailed route violations: [detailed_route_num_drvs]"
save_stage eco1_routed
extract_routed eco1
report_stage_slack eco1_routed
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_routed_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_routed_ff.rpt
report_checks -path_delay min -scenes shift_ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_routed_shift_ss.rpt
if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "routed"} { exit 0 }

# TIMING REPAIR
# One stock round on the extracted layout, whatever the counts below. Cells of the release stay
# locked and untouched, and so do the nets that the change did not touch. The release left hold
# at 8.0 ps on hundreds of endpoints, and repair keeps some slack in hand of its own, so with
# those nets free it sent 907 hold buffers to endpoints of the release where only 19 were under
# the margin (run E3).
set setup_misses [llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1]]
set hold_misses 0
foreach scene [get_scenes] {
  incr hold_misses [llength [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]]
}
puts "ECO1 $setup_misses setup endpoints under the margin and $hold_misses hold endpoints under the margin"
# Only the longest delay cell is offered to hold repair, since the ECO's own target counts cells: with
# all four, hold took 94 cells in run E10.
unset_dont_use {HB4xp67_ASAP7_75t_*}
set before [dict create]
foreach inst [$block getInsts] { dict set before $inst 1 }
global_route -start_incremental
free_touched_nets
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# The design repair before routing worked on estimated wires, and the long nets of the copied read
# path came out over the slew limit once routed (14 pins up to 377 ps in run E12), so it runs again
# on the extracted wires. Ahead of the setup repair it left that repair only sizing, which stopped
# at -66 ps (run E13), so it runs after it, and setup is repaired once more behind it.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
bar_cells
set repaired 0
foreach inst [$block getInsts] {
  if {[dict exists $before $inst]} continue
  incr repaired
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set eco_touched [$net getName] 1 }
  }
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route {*}$route_args -verbose 1
puts "ECO1 $repaired cells from timing repair, detailed route violations: [detailed_route_num_drvs]"
extract_routed eco1
report_stage_slack eco1_repaired

# FILL AND SUPPLIES
# The marks come off first, since the supply nets cannot take the fill's pins while marked.
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
set db [ord::get_db]
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
foreach entry $fill_record {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} { set free 0; break }
    }
  }
  if {!$free} { incr dropped; continue }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
foreach inst $frozen { $inst setPlacementStatus PLACED }
puts "ECO1 fill: $restored cells put back, $dropped under new cells"
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
save_stage eco1

# FIGURES
extract_routed eco1
report_stage_slack eco1
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_ff.rpt
report_checks -path_delay min -scenes shift_ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_shift_ss.rpt

set new_pins {}
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { lappend new_pins [$inst getName]/[[$iterm getMTerm] getName] }
  }
}
report_checks -path_delay max -scenes ss -through [get_pins $new_pins] -group_path_count 5 -digits 1 > $report_dir/setup_new_ss.rpt
report_checks -path_delay min -scenes ff -through [get_pins $new_pins] -group_path_count 5 -digits 1 > $report_dir/hold_new_ff.rpt

report_check_types -max_slew -max_capacitance -violators -scene ss > $report_dir/limits_ss.rpt
set handle [open $report_dir/limits_ss.rpt]
set violators [regexp -all {VIOLATED} [read $handle]]
close $handle
puts "ECO1 slew and capacitance violators at ss: $violators"

set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} { incr cells }
}
puts "ECO1 $cells cells without fill and taps"

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "ECO1 unrouted nets: $unrouted"

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
puts "ECO1 unconnected supply pins: $floating"

foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt}]
  puts "ECO1 supply grid $net: [expr {$broken ? "broken" : "connected"}]"
}
