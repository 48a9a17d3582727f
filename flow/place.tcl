source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rules.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage floorplan
pad_complex_cells
set_routing_layers -signal M2-M7

# The flow times with scan_en free, so that it gets a buffer tree and the scan paths get
# repair; sign-off holds it at 0 or 1 by mode.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set report_dir $build/place/reports
file mkdir $report_dir

# FLOORPLAN FACTS
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set sram_top 0.0
set edges {}
foreach inst $srams {
  set box [$inst getBBox]
  set sram_top [expr {max($sram_top, double([$box yMax]) / $dbu)}]
  lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set edges [lsort -real -index 0 $edges]
set gap_west 0.0
set gap_east 0.0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > $gap_east - $gap_west} {
    set gap_west [lindex $left 1]
    set gap_east [lindex $right 0]
  }
}

proc insts_matching {pattern} {
  lmap inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} continue
    set inst
  }
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}

# Height of a box of the given width that holds the cells at 40% density, in whole rows and
# at least ten rows. Regions keep other cells out, so small groups get boxes of their size.
proc fitted_height {insts width} {
  expr {max(2.7, 0.27 * ceil([area_of $insts] / (0.4 * $width) / 0.27))}
}

proc make_region {name insts x1 y1 x2 y2} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
  foreach inst $insts { $region addInst $inst }
  set share [expr {100 * [area_of $insts] / (($x2 - $x1) * ($y2 - $y1))}]
  puts [format "PLACE region %s: %d cells, %.1f%% of %.1f x %.1f um" $name [llength $insts] $share \
    [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# The register behind an output port, with the inverters or buffers between them.
proc output_register {name} {
  set net [[$::block findBTerm $name] getNet]
  set cells {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    lappend cells $driver
    if {[$driver findITerm CLK] ne "NULL"} break
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return $cells
}

# REGIONS
# Regions are used only where the data flow would otherwise pile logic into the middle.
# The capture flops, lane decode and record-queue lane slices stay under their own retire
# pins, so that the largest storage is spread over the whole width. Their band is as deep
# as the lane's cells need at 40% density: cells gather at the band's inner edge, and the
# repair buffers join them.
# Lanes 0 to 3 fill the west half and 4 to 7 the east half, leaving 6 um at the centre for
# the retire_stall register.
set lane_width [expr {($width / 2 - 3) / 4}]
proc lane_west {lane} { expr {$lane * $::lane_width + ($lane >= 4 ? 6 : 0)} }
set lane_of {}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach inst [insts_matching "^u_(capture|queue)\[./\]g_lane\\\\?\\\[$lane\\\\?\\\]"] { dict set lane_of $inst $lane }
}

# The read multiplexers of a lane slice carry no lane in their names. A queue cell joins a
# lane when most of the cells that drive it belong to that lane, level by level down the
# multiplexer trees.
proc lane_by_drivers {inst} {
  set votes {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [dict exists $::lane_of [$driver getInst]]} {
        dict incr votes [dict get $::lane_of [$driver getInst]]
      }
    }
  }
  set best ""
  set inputs [llength [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  dict for {lane count} $votes { if {2 * $count > $inputs} { set best $lane } }
  return $best
}
set unassigned [lmap inst [insts_matching {^u_queue[./]}] { expr {[dict exists $lane_of $inst] ? [continue] : $inst} }]
for {set level 0} {$level < 8} {incr level} {
  set joined {}
  foreach inst $unassigned {
    if {[$inst findITerm CLK] ne "NULL"} continue
    set lane [lane_by_drivers $inst]
    if {$lane ne ""} { lappend joined $inst $lane }
  }
  if {![llength $joined]} break
  foreach {inst lane} $joined { dict set lane_of $inst $lane }
  set unassigned [lmap inst $unassigned { expr {[dict exists $lane_of $inst] ? [continue] : $inst} }]
}

set band 0.0
for {set lane 0} {$lane < 8} {incr lane} {
  set members($lane) [dict keys [dict filter $lane_of value $lane]]
  set band [expr {max($band, [area_of $members($lane)] / ($lane_width * 0.4))}]
}
set band [expr {0.27 * ceil($band / 0.27)}]
for {set lane 0} {$lane < 8} {incr lane} {
  make_region lane_$lane $members($lane) [lane_west $lane] [expr {$height - $band}] \
    [expr {[lane_west $lane] + $lane_width}] $height
}

# The coder, the merger and the sync generator take every lane and feed the record queue,
# so they sit at the middle of the lane band's inner edge.
set central [insts_matching {^u_(rlc|merger|sync_gen)[./]}]
set side [expr {sqrt([area_of $central] / 0.4)}]
set central_height [fitted_height $central [expr {2 * $side}]]
make_region central $central [expr {$width / 2 - $side}] [expr {$height - $band - $central_height}] \
  [expr {$width / 2 + $side}] [expr {$height - $band}]

# The row FIFO and the ATB master sit in the gap of the SRAM row beside the atb pins, in a box
# only as deep as they need. The band above the SRAM row carries the back end's buses along the
# block and was 85 to 93% used at its busiest cuts with the whole gap held for these two units
# (12% full), so the rest of the gap is left to the back end.
set atb_cells [insts_matching {^u_(fifo|atb|atb_rst_sync|\w+_rst_atb_sync)[./]}]
make_region atb $atb_cells $gap_west 0 $gap_east [fitted_height $atb_cells [expr {$gap_east - $gap_west}]]

# Row-bus repeater registers sit above their own column group. The SRAM clock gates stay out
# of the regions, because the clock tree step places each beside its SRAM's clock pin.
for {set column 0} {$column < 4} {incr column} {
  set macros [lmap inst $srams { expr {[regexp "g_col\\\\?\\\[$column\\\\?\\\]" [$inst getName]] ? $inst : [continue]} }]
  set x1 $width
  set x2 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {min($x1, double([$box xMin]) / $dbu)}]
    set x2 [expr {max($x2, double([$box xMax]) / $dbu)}]
  }
  set repeaters [insts_matching "^u_buffer\[./\]g_col\\\\?\\\[$column\\\\?\\\]"]
  set repeaters [lmap inst $repeaters { expr {[string match *u_ram?u_gate* [$inst getName]] ? [continue] : $inst} }]
  make_region column_$column $repeaters $x1 [expr {$sram_top + 1}] $x2 \
    [expr {$sram_top + 1 + [fitted_height $repeaters [expr {$x2 - $x1}]]}]
}

# The ring node sits at the west end by ring_in and the scan pins, its output registers at
# the east end by ring_out. The retire_stall register and the core reset synchronizer sit
# beside their pins at the north centre.
set ring_outputs {}
foreach bterm [$block getBTerms] {
  if {[string match ring_out* [$bterm getName]]} { lappend ring_outputs {*}[output_register [$bterm getName]] }
}
set ring_node [lmap inst [insts_matching {^u_(ring|regs|ring_rst_sync|\w+_rst_ring_sync)[./]}] { expr {$inst in $ring_outputs ? [continue] : $inst} }]
set ring_height [fitted_height $ring_node 12]
make_region ring_west $ring_node 0 [expr {$height - $band - $ring_height}] 12 [expr {$height - $band}]
set ring_height [fitted_height $ring_outputs 6]
make_region ring_east $ring_outputs [expr {$width - 6}] [expr {$height - $band - $ring_height}] $width [expr {$height - $band}]
make_region north_centre [concat [output_register retire_stall] [insts_matching {^u_core_rst_sync[./]}]] [expr {$width / 2 - 3}] [expr {$height - 6}] \
  [expr {$width / 2 + 3}] $height

# GLOBAL PLACEMENT
# A target density of 0.43 leaves room for the repair buffers and legalisation under the
# 60% limit. The lane slices next to the centre are pulled into their inner corners by the
# central issue logic, and global placement alone left those two bins at 67% (run R28), so
# the cells of lanes 3 and 4 get a second site of padding on each side.
set inner_lanes [dict keys [dict filter $lane_of script {inst lane} { expr {$lane == 3 || $lane == 4} }]]
set_placement_padding -instances $inner_lanes -left 2 -right 2
puts "PLACE padding two sites each side on [llength $inner_lanes] cells of lanes 3 and 4"
global_placement -timing_driven -density 0.43 -overflow 0.05 {*}[run_hook placement_seed]

# SCAN STITCHING
stitch_scan_chains 16 [expr {$width / 32}]

# REPAIR AND LEGALISATION
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 50 -max_passes 10000
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area > $report_dir/area.rpt
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr flavours $flavour }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set mix [format "PLACE threshold mix of %d cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
  [expr {100.0 * [dict get $flavours L] / $total}] [expr {100.0 * [dict get $flavours R] / $total}] \
  [expr {100.0 * [dict get $flavours SL] / $total}]]
puts $mix
with_output_to_variable summary {
  foreach clock {core_clk atb_clk ring_clk} {
    set worst 0.0
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0 -scenes ss] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    puts [format "PLACE setup ss %-8s WNS %8.1f ps  TNS %10.1f ps" $clock $worst $total]
  }
}
puts $summary
set handle [open $report_dir/slack.rpt w]
puts $handle $mix
puts $handle $summary
close $handle
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $report_dir/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

save_stage place
