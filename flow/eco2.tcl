source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rules.tcl]

set clock_tree_built 1
load_stage final
add_shift_mode
hold_clock_trunks
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set report_dir $build/eco2/reports
file mkdir $report_dir
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7 {*}[run_hook route_time_limit 1800] \
  -output_drc $report_dir/drc.rpt]

# PLACES OF THE RELEASE
# Nothing may move, so every cell's place and orientation are kept to compare at the end.
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
global_route -start_incremental

# EDIT HELPERS
# Each helper records the nets whose pins it changes, and only those are routed again.
set touched {}
set taken {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "ECO2 no cell $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $name]} { error "ECO2 no net $name" }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc pin_of {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO2 no pin $inst_name/$pin" }
  return $iterm
}

# A port buffer or a tie net may be marked dont_touch. The mark is lifted for the move alone.
proc reconnect {term net} {
  set held {}
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    lappend held $old [$old isDoNotTouch]
  }
  if {![catch {$term getInst} inst]} { lappend held $inst [$inst isDoNotTouch] }
  foreach {object mark} $held { $object setDoNotTouch 0 }
  if {$old ne "NULL"} { $term disconnect }
  if {$net ne "NULL"} {
    $term connect $net
    dict set ::touched [$net getName] 1
  }
  foreach {object mark} $held { $object setDoNotTouch $mark }
}

proc wire_pin {inst_name pin net_name} {
  reconnect [pin_of $inst_name $pin] [expr {$net_name eq "" ? "NULL" : [find_net $net_name]}]
}

proc take {inst_name args} {
  set inst [find_inst $inst_name]
  if {![string match spare_* $inst_name]} { error "ECO2 $inst_name is not a spare" }
  if {[dict exists $::taken $inst_name]} { error "ECO2 $inst_name taken twice" }
  dict set ::taken $inst_name 1
  $inst setDoNotTouch 0
  foreach {pin net_name} $args { wire_pin $inst_name $pin $net_name }
}

# SCAN LINKS
# A flop's chain successor is the scan flop whose SI is on its QN net. Only direct links are cut,
# so no buffer of a link has to follow it.
proc successor {inst_name} {
  set net [[pin_of $inst_name QN] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "ECO2 $inst_name has no direct chain successor"
}

proc scan_insert {flop after} {
  set next [successor $after]
  wire_pin $flop SI [[[pin_of $after QN] getNet] getName]
  wire_pin $flop SE [[[pin_of $after SE] getNet] getName]
  wire_pin $next SI [[[pin_of $flop QN] getNet] getName]
  puts "ECO2 scan $flop after $after, before $next"
}

# The first element of the path from a chain's last flop to its scan_out port that serves the
# scan path alone: the port itself, or the buffer or inverter after the last net that also has
# functional loads. The path is walked back from the port, and the flop that ends the chain is
# returned with it.
proc scan_out_entry {chain} {
  set entry [$::block findBTerm "scan_out\[$chain\]"]
  set net [$entry getNet]
  set open 1
  while 1 {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    if {$driver eq ""} { error "ECO2 scan_out\[$chain\] has no driver" }
    if {$loads > 1} { set open 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { return [list $entry [$inst getName]] }
    if {$open} { set entry [$inst findITerm A] }
    set net [[$inst findITerm A] getNet]
  }
}

# The last flops of a chain, from first to last, move to the head of the next chain. The link
# into the first flop now runs to the scan_out path, the next chain's scan_in path runs into the
# first flop, and the last flop feeds the old head. Links keep their buffers, and buffers that
# also drive functional loads stay where they are.
proc scan_shift {chain first last head} {
  lassign [scan_out_entry $chain] entry tail
  if {$tail ne $last} { error "ECO2 chain $chain ends on $tail, not $last" }
  set into_first [[[pin_of $first SI] getNet] getName]
  set into_head [[[pin_of $head SI] getNet] getName]
  reconnect $entry [find_net $into_first]
  wire_pin $first SI $into_head
  wire_pin $head SI [[[pin_of $last QN] getNet] getName]
  puts "ECO2 scan chain $chain hands $first to $last to the head of chain [expr {$chain + 1}], before $head"
}

# A delay cell at the end of a link, for hold.
proc scan_delay {flop cell} {
  set link [[[pin_of $flop SI] getNet] getName]
  take $cell A $link Y eco2_hold_[string map {spare_ ""} $cell]
  wire_pin $flop SI eco2_hold_[string map {spare_ ""} $cell]
  puts "ECO2 scan $cell ahead of $flop"
}

# QUEUE_STALLED FLAG
# The record queue's condition is formed in group 21, beside the free-entry flops and the core
# copy of ENABLE, and reaches the flag at the west through the buffers of groups 21, 19 and 17.
# The flag sits near the STALLS clear, which arrives about 390 ps into the cycle: with the flags
# in the middle, the clear's 200 um of wire missed setup by 223 ps (second trial). The flag holds
# itself through its AOI: D = !(clear | (!flag & !(enable & queue_high))).
take spare_21_nand0 A _3289_ B _3291_ Y eco2_queue_high
take spare_21_nand1 A net1909 B eco2_queue_high Y eco2_queue_set_n
take spare_21_buf0 A eco2_queue_set_n Y eco2_queue_set_n_east
take spare_19_buf0 A eco2_queue_set_n_east Y eco2_queue_set_n_middle
take spare_17_buf0 A eco2_queue_set_n_middle Y eco2_queue_set_n_west
take spare_16_aoi0 A1 eco2_clear A2 eco2_clear B1 eco2_queue_flag_n B2 eco2_queue_set_n_west Y eco2_queue_flag_d
take spare_16_flop0 CLK clknet_leaf_118_core_clk D eco2_queue_flag_d QN eco2_queue_flag_n

# BUFFER_STALLED FLAG
# The level comparison (_3351_) and the copy of ENABLE (net1910) both pass the west edge.
take spare_1_nand0 A net1910 B _3351_ Y eco2_buffer_set_n
take spare_1_aoi0 A1 eco2_clear A2 eco2_clear B1 eco2_buffer_flag_n B2 eco2_buffer_set_n Y eco2_buffer_flag_d
take spare_1_flop0 CLK clknet_leaf_116_core_clk D eco2_buffer_flag_d QN eco2_buffer_flag_n

# CLEAR
# The clear of STALLS (core reset or ENABLE rising in the copy) is u_cfg._169_. A buffer beside
# it drives both flags, so STALLS keeps its own load.
take spare_15_buf0 A u_cfg._169_ Y eco2_clear

# CORE STATUS WORD
# Group 0, on the leaf of u_core_status_gate that clocks the word's low bits. Every new flop
# stores its bit true, as the RTL's register does, so that the equivalence checks pair them.
take spare_0_inv0 A eco2_queue_flag_n Y eco2_queue_status_d
take spare_0_flop0 CLK clknet_leaf_0_u_cfg__087_ D eco2_queue_status_d QN eco2_queue_status_n
take spare_0_inv1 A eco2_buffer_flag_n Y eco2_buffer_status_d
take spare_0_flop1 CLK clknet_leaf_0_u_cfg__087_ D eco2_buffer_status_d QN eco2_buffer_status_n

# RING SNAPSHOT
# Group 15, on the leaf of u_core_snapshot_gate that clocks ENABLED and STALLED, cleared by the
# ring reset (net493 is u_cfg.ring_rst_q). Group 15 has two NOR gates, so the buffer bit's
# comes from group 0. The queue bit's path from the status word, timed for hold in the shift
# mode, met it by only 4.2 ps at FF in sign-off (run SO16), so group 15's delay cell joins it.
take spare_15_nor1 A net493 B eco2_queue_status_n Y eco2_queue_snapshot_pre
take spare_15_delay0 A eco2_queue_snapshot_pre Y eco2_queue_snapshot_d
take spare_15_flop0 CLK clknet_leaf_2_u_cfg__086_ D eco2_queue_snapshot_d QN eco2_queue_snapshot_n
take spare_0_nor0 A net493 B eco2_buffer_status_n Y eco2_buffer_snapshot_d
take spare_15_flop1 CLK clknet_leaf_2_u_cfg__086_ D eco2_buffer_snapshot_d QN eco2_buffer_snapshot_n

# STATUS READ
# u_ring._006_ is low for the STATUS address and _3327_ is low in the ring cycle of a served read,
# so their NOR selects the new bits. Both read paths still give 0 in bits 5 and 6 for STATUS, so
# the new bit is ORed in. Bit 5 takes over the inverter that drove u_ring._071_, and bit 6 is
# gated into the OAI input of u_ring._146_, which passes the register read data, through group
# 0's OAI and group 15's second inverter.
take spare_15_nor0 A _3327_ B u_ring._006_ Y eco2_status_read
take spare_15_inv0 A eco2_status_read Y eco2_status_read_n
wire_pin u_ring._144_ Y ""
take spare_15_oai0 A1 eco2_status_read_n A2 eco2_queue_snapshot_n B1 u_ring._070_ B2 u_ring._070_ Y u_ring._071_
take spare_0_oai0 A1 u_ring._072_ A2 u_ring._072_ B1 eco2_status_read_n B2 eco2_buffer_snapshot_n Y eco2_read_bit6_n
take spare_15_inv1 A eco2_read_bit6_n Y eco2_read_bit6
wire_pin u_ring._146_ B eco2_read_bit6

# SCAN CHAINS
# Each new flop follows a flop of its own clock net. The snapshot and status bits join chain 0,
# which holds every ring_clk flop and the status word, and the flags join chains 1 and 2.
scan_insert spare_15_flop0 {u_cfg.snapshot_enabled_q$_DFF_P_}
scan_insert spare_15_flop1 {u_cfg.snapshot_stalled_q$_DFF_P_}
scan_insert spare_0_flop0 {u_cfg.core_status_level_q\[0\]$_DFF_P_}
scan_insert spare_0_flop1 {u_cfg.core_status_level_q\[3\]$_DFF_P_}
scan_insert spare_16_flop0 {u_cfg.core_link_rst_q$_DFF_P_}
scan_insert spare_1_flop0 {u_buffer.write_bank\[1\]$_DFFE_PP_}

# The chains run as one snake along the block, each tail beside the next chain's head, so the
# surplus moves east by handing the last flops of one chain to the head of the next. That leaves
# chains 0 to 5 at 1,181 flops and the others at 1,180.
scan_shift 0 {u_queue.g_entry\[5\].fields_q\[45\]$_DFF_P_} {u_queue.g_entry\[9\].fields_q\[69\]$_DFF_P_} {u_queue.issue_central\[124\]$_DFF_P_}
scan_shift 1 {u_queue.g_entry\[9\].fields_q\[50\]$_DFF_P_} {u_queue.g_entry\[1\].fields_q\[8\]$_DFF_P_} {u_queue.g_entry\[10\].fields_q\[54\]$_DFF_P_}
scan_shift 2 {u_queue.g_entry\[1\].fields_q\[28\]$_DFF_P_} {u_queue.g_entry\[3\].fields_q\[25\]$_DFF_P_} {u_queue.window\[75\]$_DFF_P_}
scan_shift 3 {u_queue.window\[47\]$_DFF_P_} {u_queue.window\[16\]$_DFF_P_} {u_queue.window\[17\]$_DFF_P_}
scan_shift 4 {u_capture.g_lane\[2\].class_q\[1\]$_DFF_P_} {u_capture.g_lane\[2\].class_q\[1\]$_DFF_P_} {u_capture.g_lane\[2\].class_q\[0\]$_DFF_P_}

# The link from chain 4's old tail into chain 5's old head missed hold by 3.3 ps at FF (third
# trial), since the head's own hold buffer stays on the scan_in path. Group 34's delay cell,
# 20 um away, goes into it.
scan_delay {u_capture.g_lane\[2\].class_q\[0\]$_DFF_P_} spare_34_delay0

set handle [open $build/eco2/taken.txt w]
foreach name [lsort [dict keys $taken]] { puts $handle $name }
close $handle
set handle [open $build/eco2/touched.txt w]
foreach name [lsort [dict keys $touched]] { puts $handle $name }
close $handle
puts "ECO2 [dict size $taken] spares taken, [dict size $touched] nets touched by the edits"

# ROUTING OF THE TOUCHED NETS
# Every touched net loses its wire and is routed again. The router may also move neighbours,
# which the frozen check counts as rerouted nets.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route {*}$route_args -verbose 1
puts "ECO2 [dict size $touched] nets routed again, detailed route violations: [detailed_route_num_drvs]"

# NOTHING MOVED
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    puts "ECO2 added cell $name"
    incr moved
    continue
  }
  if {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "ECO2 moved or resized cell $name"
    incr moved
  }
}
if {[llength [$block getInsts]] != [dict size $places]} { incr moved }
puts "ECO2 cells added, moved, resized or removed: $moved"

save_stage eco2
extract_routed eco2
report_stage_slack eco2
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_ff.rpt
report_checks -path_delay min -scenes shift_ff -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_shift_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# NEW PATHS
# Every path through a taken spare, at its worst corner and mode.
set handle [open $report_dir/taken_paths.rpt w]
foreach name [lsort [dict keys $taken]] {
  foreach {delay scene} {max ss min ff min shift_ff max shift_ss} {
    set pins [get_pins -quiet $name/*]
    if {$pins eq ""} continue
    set paths [find_timing_paths -through $pins -path_delay $delay -scenes $scene -group_path_count 1]
    foreach path $paths {
      puts $handle [format "%-20s %-4s %-9s %8.1f ps  %s" $name $delay $scene \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $handle
puts "ECO2 paths through taken spares in $report_dir/taken_paths.rpt"
