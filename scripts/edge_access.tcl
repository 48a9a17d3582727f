# Run as ACCESS_LEF=abstract.lef ACCESS_DIR=folder ACCESS_GAP=um PNR scripts/edge_access.tcl from the repository root.
source [file join [file dirname [info script]] .. flow rules.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set out $::env(ACCESS_DIR)
set gap_um [expr {[info exists ::env(ACCESS_GAP)] ? $::env(ACCESS_GAP) : 8.64}]
set tile 8.64
set_thread_count $threads
file mkdir $out
set started [clock milliseconds]

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }
proc run_hook {name args} {
  if {[info commands hook_$name] ne ""} { hook_$name {*}$args }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(ACCESS_LEF)

# FLOOR PLAN
# Two copies in R0, one tile in from every die edge as in the abutment check, with copy 1
# ACCESS_GAP microns east of the east edge of copy 0.
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster trc_top]
if {$master eq "NULL"} {
  puts "ACCESS FAIL no trc_top in $::env(ACCESS_LEF)"
  exit 1
}
set units [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set gap [expr {round($gap_um * $units)}]
set margin [expr {round($tile * $units)}]
set gap_west [expr {$margin + $width}]
set gap_east [expr {$gap_west + $gap}]
set copies_east [expr {$gap_east + $width}]
set die_x [expr {$copies_east + $margin}]
set die_y [expr {$height + 2 * $margin}]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] edge_access]
$block setDieArea [odb::Rect x 0 0 $die_x $die_y]
puts [format "ACCESS gap %.3f um (%.2f tiles), copies %.3f x %.3f um, die %.3f x %.3f um" \
  [expr {double($gap) / $units}] [expr {double($gap) / $units / $tile}] \
  [expr {double($width) / $units}] [expr {double($height) / $units}] \
  [expr {double($die_x) / $units}] [expr {double($die_y) / $units}]]

foreach name {copy0 copy1} x [list $margin $gap_east] {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation $x $margin
  $inst setPlacementStatus FIRM
}

source $platform/openRoad/make_tracks.tcl
reserve_cluster_tracks

# WEST-EDGE PINS
# Every signal pin of the abstract with a shape on the west edge. A ring input with a ring
# output of the same name on the east edge is joined to copy 0, the rest are reached from
# the north die edge.
set ring_inputs {}
set access_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set west 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] == 0} { set west 1 }
    }
  }
  if {!$west} continue
  set name [$mterm getName]
  if {[string match ring_in_* $name] && [$master findMTerm [string map {ring_in_ ring_out_} $name]] ne "NULL"} {
    lappend ring_inputs $name
  } else {
    lappend access_pins $name
  }
}
puts "ACCESS [expr {[llength $ring_inputs] + [llength $access_pins]}] west-edge pins on copy1:\
  [llength $ring_inputs] ring inputs, [llength $access_pins] reached from the north"
puts "ACCESS reached from the north: [lsort -dictionary $access_pins]"
if {[llength $ring_inputs] == 0 || [llength $access_pins] == 0} {
  puts "ACCESS FAIL no west-edge pins read from the abstract"
  exit 1
}

# RING ACROSS THE GAP
foreach input $ring_inputs {
  set output [string map {ring_in_ ring_out_} $input]
  set net [odb::dbNet_create $block "ring_[string map {\[ _ \] {}} [string range $input 8 end]]"]
  $net setSigType SIGNAL
  [[$block findInst copy0] findITerm $output] connect $net
  [[$block findInst copy1] findITerm $input] connect $net
}
puts "ACCESS [llength $ring_inputs] ring nets from copy0 ring_out_* to copy1 ring_in_*"

# DIE PINS ABOVE THE GAP
# One M5 pin per net at the north die edge, on the M5 tracks that lie inside the gap with a
# wire spacing to spare on both sides, spread evenly. Where the gap holds too few tracks the
# pins go on every second track centred on the gap, which lands them over the copies.
set m5 [$tech findLayer M5]
set half [expr {[$m5 getWidth] / 2}]
set keep [expr {$half + [$m5 getSpacing]}]
set pin_length [expr {4 * [$m5 getPitch]}]
set tracks [[$block findTrackGrid $m5] getGridX]
set inside {}
foreach x $tracks {
  if {$x - $keep >= $gap_west && $x + $keep <= $gap_east} { lappend inside $x }
}
set count [llength $access_pins]
set chosen {}
if {[llength $inside] >= $count} {
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $inside [expr {int(($index + 0.5) * [llength $inside] / $count)}]]
  }
  puts "ACCESS $count die pins on M5 fit in the gap, which holds [llength $inside] free M5 tracks"
} else {
  set centre [expr {($gap_west + $gap_east) / 2}]
  set first 0
  while {$first < [llength $tracks] - 1 && [lindex $tracks $first] < $centre} { incr first }
  set first [expr {max(0, $first - $count)}]
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $tracks [expr {$first + 2 * $index}]]
  }
  puts "ACCESS FAIL $count die pins on M5 do not fit in the gap, which holds [llength $inside] free M5 tracks"
}

set index 0
foreach pin [lsort -dictionary $access_pins] {
  set name [string map {\[ _ \] {}} $pin]
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  [[$block findInst copy1] findITerm $pin] connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [expr {[[$master findMTerm $pin] getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  set x [lindex $chosen $index]
  odb::dbBox_create $bpin $m5 [expr {$x - $half}] [expr {$die_y - $pin_length}] [expr {$x + $half}] $die_y
  $bpin setPlacementStatus FIRM
  incr index
}
puts [format "ACCESS die pins from x = %.3f to %.3f um, gap from %.3f to %.3f um" \
  [expr {double([lindex $chosen 0]) / $units}] [expr {double([lindex $chosen end]) / $units}] \
  [expr {double($gap_west) / $units}] [expr {double($gap_east) / $units}]]

# ROUTING
# The reserved M6 and M7 tracks are obstructed over the whole die, so the cluster's wiring in
# the gap leaves them to the core-to-L2 routes. A pin that cannot be reached has to end as a
# violation or an error, so the router gets a bounded number of iterations.
set_routing_layers -signal M2-M7
global_route -guide_file $out/guides.txt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 16 \
  {*}[run_hook route_time_limit 300] -output_drc $out/drc.rpt -verbose 1
puts "ACCESS detailed route violations: [detailed_route_num_drvs]"
write_def $out/edge_access.def
puts [format "ACCESS routing session %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
