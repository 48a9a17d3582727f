# Run as ABUT_LEF=abstract.lef ABUT_DIR=folder PNR scripts/abutment.tcl from the repository root.
source [file join [file dirname [info script]] .. flow rules.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set out $::env(ABUT_DIR)
set orient [expr {[info exists ::env(ABUT_ORIENT)] ? $::env(ABUT_ORIENT) : "R0"}]
set shift [expr {[info exists ::env(ABUT_SHIFT)] ? $::env(ABUT_SHIFT) : 0}]
set tile 8.64
set_thread_count $threads
file mkdir $out

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }
proc run_hook {name args} {
  if {[info commands hook_$name] ne ""} { hook_$name {*}$args }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(ABUT_LEF)

# FLOOR PLAN
# The two copies sit one tile in from every die edge, so that the pins, and any keep-off that
# the router holds along the die edge, stay clear of the blocks. Copy 1 abuts the east edge of copy 0,
# and ABUT_SHIFT moves it further east, in microns, to try a placement off the tile.
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster trc_top]
if {$master eq "NULL"} {
  puts "ABUT FAIL no trc_top in $::env(ABUT_LEF)"
  exit 1
}
set units [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set offset [expr {round($shift * $units)}]
set margin [expr {round($tile * $units)}]
set copies_x [list $margin [expr {$margin + $width + $offset}]]
set copies_east [expr {$margin + 2 * $width + $offset}]
set die_x [expr {$copies_east + $margin}]
set die_y [expr {$height + 2 * $margin}]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] abutment]
$block setDieArea [odb::Rect x 0 0 $die_x $die_y]
puts [format "ABUT block %.3f x %.3f um, %.2f x %.2f tiles, copy 1 %s at %.3f um from copy 0" \
  [expr {double($width) / $units}] [expr {double($height) / $units}] \
  [expr {double($width) / $units / $tile}] [expr {double($height) / $units / $tile}] \
  $orient [expr {double($width + $offset) / $units}]]

foreach name {copy0 copy1} x $copies_x copy_orient [list R0 $orient] {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $copy_orient
  $inst setLocation $x $margin
  $inst setPlacementStatus FIRM
}

# RING BY ABUTMENT
# The cluster chains the ring from the outputs of one copy to the inputs of the next, and each
# pair meets at the shared edge, so each pair is one net. The nets are special, so the router
# leaves them alone and only checks the shapes that touch.
set ring_pairs {ring_out_valid ring_in_valid}
for {set bit 0} {$bit < 8} {incr bit} { lappend ring_pairs "ring_out_data\[$bit\]" "ring_in_data\[$bit\]" }
foreach {output input} $ring_pairs {
  set from [[$block findInst copy0] findITerm $output]
  set to [[$block findInst copy1] findITerm $input]
  if {$from eq "NULL" || $to eq "NULL"} {
    puts "ABUT FAIL no pin $output or $input on the abstract"
    exit 1
  }
  set net [odb::dbNet_create $block "ring_join_$input"]
  $net setSpecial
  $from connect $net
  $to connect $net
}
puts "ABUT [expr {[llength $ring_pairs] / 2}] ring pins joined from copy0 to copy1"

source $platform/openRoad/make_tracks.tcl

# RESERVED-TRACK NETS
# One net per reserved track over the copies, on the cluster's pattern, which the kit's tracks
# and the block's rule set from the die origin. Its pins sit on the track at opposite die
# edges, so the only clean route is a straight wire along the track.
set pin_length [expr {2 * [[$tech findLayer M6] getPitch]}]

proc add_pin {net name layer x1 y1 x2 y2 direction} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  foreach coordinate [reserved_tracks $layer_name] {
    set low [expr {$coordinate - $half}]
    set high [expr {$coordinate + $half}]
    if {$layer_name eq "M6" && ($low < $margin || $high > $margin + $height)} continue
    if {$layer_name eq "M7" && ($low < $margin || $high > $copies_east)} continue
    set name [string tolower $layer_name]_$coordinate
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    if {$layer_name eq "M6"} {
      add_pin $net ${name}_w $layer 0 $low $pin_length $high INPUT
      add_pin $net ${name}_e $layer [expr {$die_x - $pin_length}] $low $die_x $high OUTPUT
    } else {
      add_pin $net ${name}_s $layer $low 0 $high $pin_length INPUT
      add_pin $net ${name}_n $layer $low [expr {$die_y - $pin_length}] $high $die_y OUTPUT
    }
    incr count
  }
  puts "ABUT $count nets on reserved $layer_name tracks"
}

# ROUTING
# Each net's guide is the row or column of gcells that holds its own track, on its own layer
# only, so the router is asked for the straight wire and nothing else. The router takes the
# gcell size from the guides, which are nine pattern periods wide. A closed track has to show
# up as a violation, so the router gets a bounded number of iterations.
set gcell [expr {9 * $::cluster_track_period * [[$tech findLayer M6] getPitch]}]
set guide_x [expr {$gcell * int(ceil(double($die_x) / $gcell))}]
set guide_y [expr {$gcell * int(ceil(double($die_y) / $gcell))}]
set handle [open $out/guides.txt w]
foreach net [$block getNets] {
  if {![regexp {^m([67])_(\d+)$} [$net getName] -> layer_number coordinate]} continue
  set low [expr {$gcell * ($coordinate / $gcell)}]
  if {$layer_number == 6} {
    set box [list 0 $low $guide_x [expr {$low + $gcell}]]
  } else {
    set box [list $low 0 [expr {$low + $gcell}] $guide_y]
  }
  puts $handle "[$net getName]\n(\n[join $box] M$layer_number\n)"
}
close $handle
set_routing_layers -signal M6-M7
read_guides $out/guides.txt

# A clean abstract routes in about a second. A closed one keeps the router busy, so it is
# stopped after two minutes where it can be, with its violations in the report.
detailed_route -bottom_routing_layer M6 -top_routing_layer M7 -droute_end_iter 8 \
  {*}[run_hook route_time_limit 120] -output_drc $out/drc.rpt -verbose 1
puts "ABUT detailed route violations: [detailed_route_num_drvs]"
write_def $out/abutment.def
