# PADDING
# Every standard cell with five or more signal pins gets one site of padding on each side.
# The list is read from the kit's cell LEFs as loaded, so it follows the installed kit.
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
      set pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr pins }
      }
      if {$pins >= 5} { lappend masters [$master getName] }
    }
  }
  return $masters
}

proc pad_complex_cells {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  puts "RULES padding one site each side on [llength $masters] masters"
}

# RESERVED TRACKS
# Every fifth track of M6 and M7, counted from the first track of the block, belongs to the
# cluster. Each gets an obstruction of the layer's wire width along the whole block, so the
# router keeps its own spacing from the cluster's wire. The block's size is a multiple of
# five tracks, so abutted copies continue the pattern.
set cluster_track_period 5
set cluster_track_phase 0

proc reserved_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set reserved {}
  set index 0
  foreach coordinate $coordinates {
    if {$index % $::cluster_track_period == $::cluster_track_phase} { lappend reserved $coordinate }
    incr index
  }
  return $reserved
}

proc reserve_cluster_tracks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set tracks [reserved_tracks $layer_name]
    foreach coordinate $tracks {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$coordinate - $half}] [$die xMax] [expr {$coordinate + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$coordinate - $half}] [$die yMin] [expr {$coordinate + $half}] [$die yMax]
      }
    }
    puts "RULES reserved [llength $tracks] tracks on $layer_name"
  }
}

# CLOCK TRUNKS
# Sourced by the clock tree stage once the tree is built: clock nets that reach no register
# or macro clock pin, the trunks above the last buffer level, route on M5 to M7 only.
# The layer range alone still let the router take short cuts on M2 to M4 near crowded
# gcells, so the trunk nets are also handed to the router's own per-net hold, where the
# installed router has one.
proc hold_clock_trunks {} {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]])} {
        set leaf 1
        break
      }
    }
    if {!$leaf && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend trunks $net }
  }
  run_hook net_layers $trunks M5-M7
  puts "RULES [llength $trunks] clock trunk nets held to M5-M7"
}
