# Run as CORNERS=ss SKEW_STAGE=cts PNR scripts/skew.tcl from the repository root; one corner a session.
source [file join [file dirname [info script]] .. flow setup.tcl]

set stage $::env(SKEW_STAGE)
set corner [lindex $corners 0]
set skew_limit 60.0
set lead_limit 25.0
set slew_limit 60.0

read_db $build/$stage/trc_top.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_parasitics
if {[design_is_routed]} {
  read_spef $build/$stage/trc_top.spef
} else {
  estimate_parasitics -placement
}

# ARRIVALS
# Late rising arrival at every clock pin of a register or SRAM, derates included.
proc sinks {clock} {
  set registers {}
  set macros {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells]] {
    if {![get_property $pin is_clock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[[[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
      lappend macros [get_full_name $pin] $arrival
    } else {
      lappend registers [get_full_name $pin] $arrival
    }
  }
  list $registers $macros
}

proc spread {pairs} {
  set values [dict values $pairs]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set failures 0
set report [open $build/$stage/reports/skew_$corner.rpt w]
proc line {text} {
  puts $text
  puts $::report $text
}

foreach clock {core_clk atb_clk ring_clk} {
  lassign [sinks $clock] registers macros
  set all [concat $registers $macros]
  lassign [spread $all] earliest latest mean
  lassign [spread $registers] register_earliest register_latest register_mean
  set skew [expr {$latest - $earliest}]
  line [format "SKEW %s %s sinks %d, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" $corner $clock \
    [expr {[llength $all] / 2}] $earliest $latest $mean $skew]
  if {$clock ne "core_clk"} continue

  if {$skew > $skew_limit} {
    line [format "SKEW FAIL %s core_clk skew %.1f ps over all sinks, limit %.1f" $corner $skew $skew_limit]
    incr failures
  }
  set leads [lmap {pin arrival} $macros { expr {$register_mean - $arrival} }]
  lassign [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] least most
  line [format "SKEW %s SRAM clock pins lead the register mean by %.1f to %.1f ps" $corner $least $most]
  if {$corner eq "ss" && $most > $lead_limit} {
    line [format "SKEW FAIL ss SRAM lead %.1f ps, limit %.1f" $most $lead_limit]
    incr failures
  }
}

# CLOCK PIN SLEW
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [all_registers -cells]] {
  if {![get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
line [format "SKEW %s worst register clock slew %.1f ps at %s" $corner $worst_slew $worst_pin]
if {$worst_slew > $slew_limit} {
  line [format "SKEW FAIL %s clock slew %.1f ps at %s, limit %.1f" $corner $worst_slew $worst_pin $slew_limit]
  incr failures
}
close $report

# A miss exits with 2, so that it stands apart from a script that cannot run.
if {$failures} { exit 2 }
