# SPARE CELL GROUPS
# Each group holds the cells that a metal-only change of this logic would need, in two rows:
# the flops, the clock gate and a tie cell in the first, the gates, buffers and a second tie
# cell in the second. Every input is tied low by a tie cell of its own group and every output
# is left open, so that a change only reconnects wires above the cells.
set spare_rows {
  {flop0 SDFHx1 flop1 SDFHx1 gate0 ICGx1 tie0 TIELOx1}
  {nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 inv0 INVx1 inv1 INVx1 aoi0 AOI22x1 oai0 OAI22x1
   xnor0 XNOR2x1 buf0 BUFx2 delay0 HB1xp67 tie1 TIELOx1}
}
# The first tie cell holds the inputs of the flops, the gate, the inverters and the buffers,
# the second those of the other gates, so that neither drives more than 18 inputs.
set spare_ties {flop0 0 flop1 0 gate0 0 inv0 0 inv1 0 buf0 0 delay0 0
  nand0 1 nand1 1 nor0 1 nor1 1 aoi0 1 oai0 1 xnor0 1}

# The SRAM pin channels hold only the SRAM inputs' hold cells, so a channel group is two delay
# cells for a hold fix at an SRAM pin, with their tie cell.
set channel_rows {{delay0 HB1xp67 delay1 HB1xp67 tie0 TIELOx1}}
set channel_ties {delay0 0 delay1 0}

# Whether a row segment, in database units, lies inside the row and clear of every cell
# placed so far (tap and end cells, SRAMs and earlier groups).
proc row_is_free {block row x1 x2} {
  set box [$row getBBox]
  if {$x1 < [$box xMin] || $x2 > [$box xMax]} { return 0 }
  foreach inst $::placed_cells {
    set cell [$inst getBBox]
    if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
    if {[$cell xMin] < $x2 && [$cell xMax] > $x1} { return 0 }
  }
  return 1
}

proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
  }
  return ""
}

# Sites between two cells of a row: the padding of both, and at least one. A cell with five
# or more signal pins is padded by one site on each side, as every such cell of the block.
proc spare_gap {left right} {
  set gap 0
  foreach master [list $left $right] {
    if {$master ne 0 && [signal_pins $master] >= 5} { incr gap }
  }
  expr {max(1, $gap)}
}

# Places one group with its first row on the row that holds (x, y) and its second on the row
# above, centred on x, and moves it east a site at a time until both rows are free.
proc place_spare_group {block group x y spare_rows spare_ties} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set rows {}
  foreach cells $spare_rows {
    set width 0
    set previous 0
    foreach {role cell} $cells {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      incr width [expr {[spare_gap $previous $master] * $site + [$master getWidth]}]
      set previous $master
    }
    lappend rows [list $cells [expr {$width + $site}]]
  }
  set row [row_at $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  if {$row eq ""} { error "SPARE no row at $x $y for group $group" }
  set row_height [[$row getBBox] getDY]
  set first [$row getBBox]
  set start [expr {round($x * $dbu) - [lindex $rows end 1] / 2}]
  set start [expr {[$first xMin] + $site * (($start - [$first xMin]) / $site)}]
  for {set tries 0} {$tries < 400} {incr tries} {
    set free 1
    set index 0
    foreach entry $rows {
      set row_here [row_at $block $start [expr {[$first yMin] + $index * $row_height}]]
      if {$row_here eq "" || ![row_is_free $block $row_here $start [expr {$start + [lindex $entry 1]}]]} { set free 0 }
      incr index
    }
    if {$free} break
    incr start $site
  }
  if {!$free} { error "SPARE no free place for group $group near $x $y" }

  set nets {}
  foreach cells $spare_rows {
    foreach {role cell} $cells {
      if {[string match tie* $role]} { lappend nets [odb::dbNet_create $block spare_${group}_low[string index $role end]] }
    }
  }
  set index 0
  set insts {}
  foreach entry $rows {
    set row_here [row_at $block $start [expr {[$first yMin] + $index * $row_height}]]
    set left $start
    set previous 0
    foreach {role cell} [lindex $entry 0] {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      incr left [expr {[spare_gap $previous $master] * $site}]
      set previous $master
      set inst [odb::dbInst_create $block $master spare_${group}_$role]
      $inst setOrient [$row_here getOrient]
      $inst setLocation $left [[$row_here getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend insts $inst
      if {[string match tie* $role]} {
        [$inst findITerm L] connect [lindex $nets [string index $role end]]
      } else {
        set net [lindex $nets [dict get $spare_ties $role]]
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            [$inst findITerm [$mterm getName]] connect $net
          }
        }
      }
      incr left [$master getWidth]
    }
    incr index
  }

  # Repair, resizing and buffering leave the group alone.
  foreach item [concat $insts $nets] { $item setDoNotTouch 1 }
  return $insts
}

# PATTERN
# Groups stand on a regular grid over every standard-cell area: three rows of fifteen over the
# band above the SRAM row and the lane band, and two rows of four in the middle gap of the SRAM
# row. Every point of those areas is then within about 19 um of a group's centre. Each SRAM pin
# channel gets two channel groups, at a quarter and three quarters of the SRAM height, within
# about 11 um of its hold cells.
proc place_spare_groups {width height sram_top gap_west gap_east} {
  set block [ord::get_db_block]
  set ::placed_cells [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? $inst : [continue]} }]
  set centres {}
  set columns 15
  set rows 3
  set bottom [expr {$sram_top + 0.54}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [expr {$width * ($column + 0.5) / $columns}] \
        [expr {$bottom + ($height - $bottom) * ($row + 0.5) / $rows}]
    }
  }
  set columns 4
  set rows 2
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [expr {$gap_west + ($gap_east - $gap_west) * ($column + 0.5) / $columns}] \
        [expr {$sram_top * ($row + 0.5) / $rows}]
    }
  }
  set group 0
  set count 0
  foreach {x y} $centres {
    set insts [place_spare_group $block $group $x $y $::spare_rows $::spare_ties]
    lappend ::placed_cells {*}$insts
    incr count [llength $insts]
    incr group
  }

  # A channel lies east of each mirrored SRAM, up to the next SRAM.
  set dbu [$block getDbUnitsPerMicron]
  set edges [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getOrient]
  }]]
  set channels 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {[lindex $left 2] ne "MY" || [lindex $right 0] - [lindex $left 1] > 10 * $dbu} continue
    set x [expr {([lindex $left 1] + [lindex $right 0]) / 2.0 / $dbu}]
    foreach height {0.25 0.75} {
      set insts [place_spare_group $block $group $x [expr {$sram_top * $height}] $::channel_rows $::channel_ties]
      lappend ::placed_cells {*}$insts
      incr count [llength $insts]
      incr group
    }
    incr channels
  }
  puts "SPARE $group groups ([expr {2 * $channels}] in $channels SRAM channels), $count cells, fixed"
}

# SET ASIDE DURING THE TREE BUILD
# With the spare groups in place the tree builder made half as many leaf buffers again (2,215
# against 1,520 on the same placement, runs R20 and Y1), mostly of BUFx6f in place of BUFx12f,
# which cost 1.24 mW of clock power. It does the same with any fixed cells there, so the groups
# are taken out for the build and put back as they were, before the tree's buffers are
# legalised around them.
proc set_aside_spares {} {
  set block [ord::get_db_block]
  set records {}
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    lassign [$inst getLocation] x y
    lappend records [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] $pins]
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { lappend nets $net }
  }
  foreach item $nets { $item setDoNotTouch 0 }
  foreach record $records {
    set inst [$block findInst [lindex $record 0]]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets { odb::dbNet_destroy $net }
  puts "SPARE [llength $records] cells set aside for the tree build"
  return $records
}

proc restore_spares {records} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set made {}
  foreach record $records {
    lassign $record name master x y orient pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach {pin net_name} $pins {
      if {![dict exists $made $net_name]} { dict set made $net_name [odb::dbNet_create $block $net_name] }
      [$inst findITerm $pin] connect [dict get $made $net_name]
    }
    $inst setDoNotTouch 1
  }
  dict for {net_name net} $made { $net setDoNotTouch 1 }
  global_connect
  puts "SPARE [llength $records] cells put back in place"
}
