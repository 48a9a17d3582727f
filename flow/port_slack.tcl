source [file join [file dirname [info script]] setup.tcl]

if {[llength $corners] != 1} {
  puts "PORT SLACK FAIL one corner a session, CORNERS is '$corners'"
  exit 1
}
set corner [lindex $corners 0]
set mode $::env(VIEWS_MODE)
set source $::env(PORT_SLACK_FROM)
set sdc_files [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
set output $::env(PORT_SLACK_OUT)
file mkdir [file dirname $output]

# Both sides are timed as the views are written, without input drivers.
set timing_view 1
set clock_tree_built 1

# ROUTED BLOCK
if {$source eq "block"} {
  read_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build/final/trc_top.odb"}]
  set_mode $mode
  read_sdc [dict get $sdc_files $mode]
  set_parasitics
  read_spef $::env(VIEWS_SPEF)
} elseif {$source eq "model"} {
  # MODEL AS THE ONLY CELL OF A TOP
  # The top has a port for every pin of the model, named alike, so the same SDC applies.
  read_lef $::env(VIEWS_LEF)
  read_liberty $::env(VIEWS_LIB)
  set singles {}
  set buses {}
  set bus_directions {}
  set model_pins [get_lib_pins */trc_top/*]
  if {![llength $model_pins]} {
    puts "PORT SLACK FAIL no cell trc_top in $::env(VIEWS_LIB)"
    exit 1
  }
  foreach pin $model_pins {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict set bus_directions $base $direction
      dict lappend buses $base $bit
    } else {
      dict set singles $name $direction
    }
  }
  set names [concat [dict keys $singles] [dict keys $buses]]
  set top [file rootname $output].v
  set handle [open $top w]
  puts $handle "module trc_model_top ([join $names {, }]);"
  dict for {name direction} $singles {
    puts $handle "  $direction $name;"
  }
  dict for {name bits} $buses {
    puts $handle "  [dict get $bus_directions $name] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
  }
  puts $handle "  trc_top u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $top
  link_design trc_model_top
  set_mode $mode
  read_sdc [dict get $sdc_files $mode]
} else {
  puts "PORT SLACK FAIL PORT_SLACK_FROM is '$source', not block or model"
  exit 1
}

# LATENCY OF THE REGISTER AT THE FAR END
# Early and late rising arrival at the clock pin of the register that the worst path starts or
# ends at, or a dash where the path has none. The model has no such register.
proc register_latency {pin} {
  if {$pin eq "" || [get_property $pin is_port]} { return - }
  foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $clock_pin is_register_clock]} {
      return [format %.3f/%.3f [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]
    }
  }
  return -
}

# A set_max_delay from an input also ends at a model pin that has no arc, where no check is
# made, so such a path is not counted.
proc ends_on_bare_pin {end} {
  if {$::source ne "model"} { return 0 }
  set pin [get_property $end endpoint]
  if {[get_property $pin is_port]} { return 0 }
  foreach edge [get_timing_edges -to $pin] {
    if {![get_property [$edge from_pin] is_port]} { return 0 }
  }
  return 1
}

proc clock_name {clock} {
  expr {$clock eq "" ? "-" : [get_name $clock]}
}

# PORT TABLE
# One line a port, check and clock at the far register: the worst slack of the paths from an
# input or to an output, the clocks at both ends, the arrival (input) or required time (output)
# at the port, and the far register's latency. A reset reaches registers of every clock, so each
# clock gets its own line. Budgets count from a register inside the block, so the port times
# differ between the block and the model by that register's arrival.
set handle [open $output.new w]
foreach clock [all_clocks] {
  puts $handle [format "CLOCK %s %.3f" [get_name $clock] [get_property $clock period]]
}
set count 0
foreach name [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  incr count
  foreach {check delay} {setup max hold min} {
    set lines 0
    foreach clock [all_clocks] {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1]
      } else {
        set ends [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 1]
      }
      set worst ""
      foreach end $ends {
        if {[ends_on_bare_pin $end]} continue
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
      }
      if {$worst eq ""} continue
      set points [get_property $worst points]
      if {$direction eq "input"} {
        set port_time [get_property [lindex $points 0] arrival]
        set far [get_property $worst endpoint]
      } else {
        set port_time [get_property [lindex $points end] required]
        set far [get_property $worst startpoint]
      }
      puts $handle [format "PORT %s %s %s %.3f %s %s %.3f %s" $name $direction $check [get_property $worst slack] \
        [clock_name [get_property $worst startpoint_clock]] [clock_name [get_property $worst endpoint_clock]] \
        $port_time [expr {$source eq "block" ? [register_latency $far] : "-"}]]
      incr lines
    }
    if {!$lines} { puts $handle "PORT $name $direction $check none" }
  }
}
puts $handle "END $count ports"
close $handle
file rename -force $output.new $output
puts "PORT SLACK $source $mode $corner: $count ports written to $output"
