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
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)

# NETS
proc plain {object} { string map {\\ {}} [get_full_name $object] }
set table [open $::env(POWER_TABLE) w]
puts $table "driver\tnet\tclock\tpin_ff\twire_ff"
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  set pin_cap [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}]
  set wire_cap [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  puts $table "[plain [$pin instance]]\t[plain $net]\t[get_name [lindex $clocks 0]]\t$pin_cap\t$wire_cap"
}
close $table
