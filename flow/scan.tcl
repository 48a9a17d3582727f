# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold. The two share D, CLK and
# QN, so the swap keeps the function; SE goes to scan_en and SI waits for stitching. The
# instance keeps its name so that registers still pair with the RTL.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set flops [lmap inst [$block getInsts] {
    if {![regexp {^DFFHQNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} continue
    set inst
  }]
  foreach inst $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable
  }
  puts "SCAN swapped [llength $flops] flops"
}

# CLOCK DOMAIN OF A PIN
# Walks back from a clock pin through clock gates and buffers to the clock port.
proc clock_root {net} {
  if {[info exists ::clock_root_of($net)]} { return $::clock_root_of($net) }
  set root ""
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set upstream [$driver findITerm $input]
      if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} { set root [clock_root [$upstream getNet]] }
    }
  }
  set ::clock_root_of($net) $root
  return $root
}

proc flop_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [clock_root $net]}
}

# A flop whose D comes straight from a flop of another clock is a synchronizer's first stage.
proc first_stage {inst domains} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $domains $driver] && [dict get $domains $driver] ne [dict get $domains $inst]} { return 1 }
    if {[string match DFFASRHQN* [[$driver getMaster] getName]]} { return 0 }
  }
  return 0
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# SCAN STITCHING
# After the first global placement, the flops are ordered by clock domain and then in
# serpentine columns across the block, and cut into chains of equal length (within one).
# Spare flops stay off the chains, since their inputs are tied until a change takes them.
# A lockup latch, clocked by the launching flop's clock, joins the domains where a chain
# crosses from one to the next. No chain ends on a synchronizer's first stage.
proc stitch_scan_chains {chains column_width} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set domains $inst [flop_domain $inst] }
  }
  set keyed {}
  foreach {inst domain} $domains {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ($column_width * $dbu))}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list [lsearch {ring_clk core_clk atb_clk} $domain] $column $rank $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $entry 3 }]

  set total [llength $order]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  set start 0
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    for {set last [expr {$length - 1}]} {$last > 0 && [first_stage [lindex $members $last] $domains]} {incr last -1} {
      set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
    }

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach inst $members {
      if {$previous ne "" && [dict get $domains $previous] ne [dict get $domains $inst]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set source [output_net $latch Q]
        incr latches
      }
      [$inst findITerm SI] connect $source
      set source [output_net $inst QN]
      set previous $inst
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {![llength $loads]} {
        foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
      }
    }
  }
  set counts {}
  foreach {inst domain} $domains { dict incr counts [expr {$domain eq "" ? "unknown" : $domain}] }
  puts "SCAN stitched $total flops ($counts) into $chains chains with $latches lockup latches"
}
