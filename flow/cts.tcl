source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rules.tcl]

load_stage place
pad_complex_cells
hold_clock_trunks
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build/cts/reports
file mkdir $report_dir

# SRAM CLOCK GATES
# The tree builder puts every macro on a tree of its own, which clocks them far ahead of the
# registers. Each SRAM's clock gate is taken off core_clk here and hung on the register tree
# once it is built.
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set sram_gates {}
foreach inst $srams {
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM [$inst getName] has no clock gate on its clock pin"
  }
  [$gate findITerm CLK] disconnect
  dict set sram_gates $inst $gate
}

# TREES
# Clock wires are estimated on M5, where the trunks run; the platform's figure is for M2.
# Where the tree builder takes limits of its own, the hooks give them (40 ps of skew and
# 30 ps of slew at the registers). No tree net may run further than 50 um: routed, the tree
# nets of 100 to 220 um that the builder left (61 of them in run R9c) came 13 to 20 ps slower
# each than estimated, which was most of the 29 ps of skew that routing added.
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] spares.tcl]
set spares [set_aside_spares]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -distance_between_buffers 50 {*}[run_hook tree_limits]
restore_spares $spares
report_cts -out_file $report_dir/cts.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SLOW LEAVES
# Some leaf clusters stretch across the tall regions of the SRAM gap, where their clock-pin
# slew passes the 60 ps that sign-off allows at TT. Each such leaf driver is copied, and the
# copy takes the half of the sinks that lies furthest along the cluster's longer side.
proc split_slow_leaves {slew_limit} {
  set block [ord::get_db_block]
  set pins [lmap pin [get_pins -of_objects [all_registers -cells]] {
    expr {[get_property $pin is_clock] && [llength [get_property $pin clocks]] ? $pin : [continue]}
  }]
  set slow {}
  foreach pin $pins {
    set net [get_full_name [get_property $pin net]]
    if {[string match sram_clock_* $net]} continue
    if {[get_property $pin slew_max] > $slew_limit} {
      dict set slow $net 1
    }
  }
  foreach name [dict keys $slow] {
    set net [$block findNet $name]
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set moved [lrange [lsort -integer -index $axis $sinks] [expr {[llength $sinks] / 2}] end]
    set original [$driver getInst]
    set copy [odb::dbInst_create $block [$original getMaster] [$original getName]_split[incr ::splits]]
    foreach iterm [$original getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set half [odb::dbNet_create $block ${name}_split$::splits]
    $half setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $half
    set x 0
    set y 0
    foreach sink $moved {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $half
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    $copy setLocation [expr {round($x / [llength $moved])}] [expr {round($y / [llength $moved])}]
    $copy setPlacementStatus PLACED
  }
  puts "CTS split [dict size $slow] leaf nets with clock-pin slew over $slew_limit ps"
}
# Tree buffers whose own output slew passes 45 ps take the next larger size.
proc upsize_slow_tree_buffers {limit} {
  set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $sizes] - 1} continue
    if {[get_property [get_pins [$inst getName]/Y] slew_max] <= $limit} continue
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
    incr count
  }
  puts "CTS upsized $count tree buffers with output slew over $limit ps"
}

proc even_out_tree {} {
  for {set round 0} {$round < 3} {incr round} {
    upsize_slow_tree_buffers 45
    split_slow_leaves 50
    detailed_placement
    estimate_parasitics -placement
  }
}
set splits 0
even_out_tree

# LATE AND EARLY LEAVES
# A few leaf buffers of the built tree drive their registers 25 to 40 ps from the mean of all
# registers, and routing moved them further (central leaves of run R9b: +39 ps after the
# tree, +66 ps routed). Each leaf buffer whose registers lie more than leaf_aim from the mean
# is fed instead from a tree net of the same branch (behind the same clock gate, or behind
# none) within reach. The four best feeds by estimate are timed, and the one that brings the
# leaf nearest the mean is kept, as for the SRAM buffers below.
set leaf_aim 15.0
set leaf_reach 60.0

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_tree_buffer {inst} {
  expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

# The branch of a clock net is the clock gate, or the clock port, above it through the tree's
# buffers.
proc clock_branch {net} {
  set driver [clock_driver $net]
  if {$driver eq ""} { return [[lindex [$net getBTerms] 0] getName] }
  set inst [$driver getInst]
  if {![is_tree_buffer $inst]} { return [$inst getName] }
  clock_branch [[$inst findITerm A] getNet]
}

proc iterm_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc mean_arrival {iterms} {
  expr {[tcl::mathop::+ {*}[lmap iterm $iterms { iterm_arrival $iterm }]] / [llength $iterms]}
}

proc tune_leaf_feeds {clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  set leaves {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells]] {
    if {![get_property $pin is_clock]} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    lappend registers $iterm
    set driver [clock_driver [$iterm getNet]]
    if {$driver ne "" && [is_tree_buffer [$driver getInst]]} { dict lappend leaves [$driver getInst] $iterm }
  }
  set mean [mean_arrival $registers]

  set feeds {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "" || [dict exists $leaves [$driver getInst]]} continue
    if {[is_tree_buffer [$driver getInst]] || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend feeds [list $net $driver [clock_branch $net]]
    }
  }

  set tuned 0
  dict for {leaf sinks} $leaves {
    set offset [expr {[mean_arrival $sinks] - $mean}]
    if {abs($offset) <= $::leaf_aim} continue
    set input [$leaf findITerm A]
    set feed [$input getNet]
    set feed_arrival [iterm_arrival [clock_driver $feed]]
    set branch [clock_branch $feed]
    lassign [$leaf getLocation] x y
    set ranked {}
    foreach entry $feeds {
      lassign $entry net driver net_branch
      if {$net eq $feed || $net_branch ne $branch} continue
      lassign [[$driver getInst] getLocation] dx dy
      if {hypot($dx - $x, $dy - $y) > $::leaf_reach * $dbu} continue
      lappend ranked [list [expr {abs($offset + [iterm_arrival $driver] - $feed_arrival)}] $net]
    }
    set best $feed
    set best_error [expr {abs($offset)}]
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
      set candidate [lindex $entry 1]
      $input disconnect
      $input connect $candidate
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $sinks] - $mean)}]
      if {$error < $best_error} {
        set best_error $error
        set best $candidate
      }
    }
    $input disconnect
    $input connect $best
    if {$best ne $feed} { incr tuned }
    puts [format "CTS leaf %s: %d registers at %+.1f ps, %s" [$leaf getName] [llength $sinks] $offset \
      [expr {$best eq $feed ? "kept" : [format "now within %.1f ps" $best_error]}]]
  }
  estimate_parasitics -placement
  puts "CTS $clock leaves fed anew: $tuned"
}
# The same is done a level up for the clock gates: a gate whose registers lie more than
# gate_aim from the mean, the row FIFO's above all, is fed from another tree net outside any
# gated branch.
set gate_aim 8.0
set gate_reach 80.0

proc branch_registers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      lappend sinks {*}[branch_registers [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc tune_gate_feeds {clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells]] {
    if {![get_property $pin is_clock]} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { lappend registers $iterm }
  }
  set mean [mean_arrival $registers]
  set feeds {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver ne "" && [is_tree_buffer [$driver getInst]] && [clock_branch $net] eq $clock} { lappend feeds [list $net $driver] }
  }
  set tuned 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm CLK]
    set feed [$input getNet]
    if {$feed eq "NULL" || [clock_branch $feed] ne $clock} continue
    set sinks [branch_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set offset [expr {[mean_arrival $sinks] - $mean}]
    if {abs($offset) <= $::gate_aim} continue
    set feed_driver [clock_driver $feed]
    set feed_arrival [expr {$feed_driver eq "" ? 0.0 : [iterm_arrival $feed_driver]}]
    lassign [$inst getLocation] x y
    set ranked {}
    foreach entry $feeds {
      lassign $entry net driver
      if {$net eq $feed} continue
      lassign [[$driver getInst] getLocation] dx dy
      if {hypot($dx - $x, $dy - $y) > $::gate_reach * $dbu} continue
      lappend ranked [list [expr {abs($offset + [iterm_arrival $driver] - $feed_arrival)}] $net]
    }
    set best $feed
    set best_error [expr {abs($offset)}]
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
      set candidate [lindex $entry 1]
      $input disconnect
      $input connect $candidate
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $sinks] - $mean)}]
      if {$error < $best_error} {
        set best_error $error
        set best $candidate
      }
    }
    $input disconnect
    $input connect $best
    if {$best ne $feed} { incr tuned }
    puts [format "CTS gate %s: %d registers at %+.1f ps, %s" [$inst getName] [llength $sinks] $offset \
      [expr {$best eq $feed ? "kept" : [format "now within %.1f ps" $best_error]}]]
  }
  estimate_parasitics -placement
  puts "CTS $clock gates fed anew: $tuned"
}
tune_gate_feeds core_clk
tune_leaf_feeds core_clk

# SRAM CLOCK BRANCHES
# Each SRAM's clock gate drives a buffer of its own beside the clock pin, since the pin weighs
# as much as a whole leaf cluster and the gate is a small cell. Gate and buffer are placed at
# the pin, and the gate is fed from the core_clk tree net whose arrival plus the branch's delay
# lands closest to the register leaves less the planned lead. The lead buys hold at the SRAM
# inputs and may not exceed 25 ps at SS. The target is only 2 ps, because on the routed block
# the leads spread about 10 ps either way and the evened-out trees put the register mean later
# still. The first feed rests on a guessed branch delay of 55 ps, and each later choice on the
# delay measured.
set sram_lead 2.0
set sram_reach 60.0

set tree_drivers [lmap inst [$block getInsts] {
  expr {[regexp {^clkbuf_.*_core_clk$} [$inst getName]] ? $inst : [continue]}
}]
set leaf_arrivals [lmap pin [get_pins -of_objects [all_registers -clock core_clk -cells]] {
  expr {[get_property $pin is_clock] ? [get_property $pin arrival_max_rise] : [continue]}
}]
set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
puts [format "CTS core_clk register leaves %d, mean arrival %.1f ps at ss" [llength $leaf_arrivals] $leaf_mean]

proc arrival {name} { get_property [get_pins $name] arrival_max_rise }

# Tree nets within reach of an SRAM clock pin, best first for a buffer of the given delay.
proc feeds {inst delay} {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set target [expr {$::leaf_mean - $::sram_lead - $delay}]
  set ranked {}
  foreach driver $::tree_drivers {
    lassign [$driver getLocation] x y
    if {hypot($x - $pin_x, $y - $pin_y) > $::sram_reach * $::dbu} continue
    lappend ranked [list [expr {abs([arrival [$driver getName]/Y] - $target)}] [[$driver findITerm Y] getNet]]
  }
  lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_branches {}
set index 0
foreach inst $srams {
  set gate [dict get $sram_gates $inst]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set gated [$pin getNet]
  $gated setSigType CLOCK
  $pin disconnect
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $pin connect $net
  [$gate findITerm CLK] connect [lindex [feeds $inst 55.0] 0]
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y + 1.0 * $dbu)}]
  $gate setPlacementStatus PLACED
  lappend sram_branches $inst $gate $buffer
  incr index
}
detailed_placement
estimate_parasitics -placement

# The four best feeds by estimate are tried in turn, and the one whose measured lead comes
# nearest the plan is kept.
proc tune_sram_feeds {} {
  foreach {inst gate buffer} $::sram_branches {
    unset_dont_touch [$gate getName]
    unset_dont_touch [$buffer getName]
    set input [$gate findITerm CLK]
    set feed [$input getNet]
    set driver [lindex [lmap iterm [$feed getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    set delay [expr {[arrival [$inst getName]/clk] - [arrival [$driver getName]/Y]}]
    set best $feed
    set best_error 1e9
    foreach candidate [concat [list $feed] [lrange [feeds $inst $delay] 0 3]] {
      $input disconnect
      $input connect $candidate
      estimate_parasitics -placement
      set error [expr {abs($::leaf_mean - $::sram_lead - [arrival [$inst getName]/clk])}]
      if {$error < $best_error} {
        set best_error $error
        set best $candidate
      }
    }
    $input disconnect
    $input connect $best
    set_dont_touch [$gate getName]
    set_dont_touch [$buffer getName]
  }
  estimate_parasitics -placement
}
tune_sram_feeds

foreach inst $srams {
  puts [format "CTS SRAM %s lead %.1f ps" [$inst getName] [expr {$leaf_mean - [arrival [$inst getName]/clk]}]]
}

# TIMING WITH THE TREES
# Port delays count from the mean register arrival, so the constraints are read again now that
# the trees exist, and timing is repaired on the propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
tune_sram_feeds

# The HB delay cells are offered for hold alone. A margin of 5 ps covers the difference
# between the placement estimate and the extracted block seen at the cluster.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
detailed_placement
estimate_parasitics -placement

# Hold cells and legalizing move tree buffers, so the tree is evened out once more and hold
# repaired again where that moved an arrival.
even_out_tree
tune_sram_feeds
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
bar_cells
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set sram_top 0
foreach inst $srams { set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}] }
set channel_cells 0
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$y < $sram_top} { incr channel_cells }
}
puts "CTS hold repair added $hold_cells cells, $channel_cells delay cells in the SRAM row"
report_stage_slack cts
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

save_stage cts
