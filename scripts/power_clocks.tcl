# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# DESIGN
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

# REGISTERS AND CLOCK CELLS
set block [ord::get_db_block]
proc plain {object} { string map {\\ {}} [get_full_name $object] }
proc db_name {inst} { string map {\\ {}} [$inst getName] }

foreach clock [all_clocks] {
  foreach inst [all_registers -clock $clock -cells] {
    set name [plain $inst]
    set role register
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { set role macro }
    if {[info exists clock_of($name)] && $clock_of($name) ne [get_name $clock]} {
      error "$name is clocked by both $clock_of($name) and [get_name $clock]"
    }
    set clock_of($name) [get_name $clock]
    set role_of($name) $role
  }
}

foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set name [plain [$pin instance]]
  if {[info exists role_of($name)] && $role_of($name) ne "clock"} continue
  set clock_of($name) [join [lsort [lmap clock $clocks { get_name $clock }]] ,]
  set role_of($name) clock
}

# OUTPUT PORTS
# Each port takes the clock of its output delay in the functional SDC, matched here by name. The scan
# outputs have none in that mode.
foreach port [all_outputs] {
  set name [get_name $port]
  if {[string match atb_* $name]} { set port_clock($name) atb_clk }
  if {[string match ring_* $name]} { set port_clock($name) ring_clk }
  if {$name eq "retire_stall"} { set port_clock($name) core_clk }
}

# LOGIC
# A logic cell may reach registers of two clocks. It is then listed with both, and the summing script
# gives it to the clock of its unit's registers.
proc capture_clocks {inst} {
  global clock_of role_of memo port_clock
  set name [db_name $inst]
  if {[info exists memo($name)]} { return $memo($name) }
  set memo($name) {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set sink_inst [$sink getInst]
      set sink_name [db_name $sink_inst]
      if {[info exists role_of($sink_name)]} {
        lappend found {*}[split $clock_of($sink_name) ,]
      } else {
        lappend found {*}[capture_clocks $sink_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[info exists port_clock([$bterm getName])]} { lappend found $port_clock([$bterm getName]) }
    }
  }
  set memo($name) [lsort -unique $found]
  return $memo($name)
}

# CLOCK GATING
# A register is free running when its clock pin goes back to the clock port through buffers and
# inverters alone. Otherwise the path passes a clock gate.
proc clock_source {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![$iterm isClocked]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { return free }
      set master [[$driver getInst] getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return gated }
      set net NULL
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} { set net [$input getNet] }
      }
    }
  }
  return -
}

# TABLE
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tclock\trole\tgating"
foreach inst [$block getInsts] {
  set name [db_name $inst]
  if {[info exists role_of($name)]} {
    set gating -
    if {$role_of($name) in {register macro}} { set gating [clock_source $inst] }
    puts $table "$name\t$clock_of($name)\t$role_of($name)\t$gating"
    continue
  }
  set outputs 0
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { incr outputs } }
  if {!$outputs} {
    puts $table "$name\t-\tnone\t-"
    continue
  }
  set clocks [capture_clocks $inst]
  if {![llength $clocks]} { set clocks [list -] }
  puts $table "$name\t[join $clocks ,]\tlogic\t-"
}
close $table
