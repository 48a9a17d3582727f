# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The supply enters only at both ends of the M9 straps, at the north and south edges, so the
# cells' current flows north and south through the vertical layers, and the SRAM row draws
# most of it. M8 and M9 carry nothing else, so they are drawn at the deck's widest strap, 2.0 um
# at 1.0 um spacing. M1 and M2 follow the rails, and M5 straps every 1.44 um feed them; at
# 5.76 um the rails under the busiest cells lost 11 to 17 mV between two straps. On M6 and M7
# any wire wider than one track needs 0.072 um of spacing, which no gap between reserved tracks
# can give, so the straps there are single-track wires: VSS on the second and VDD on the third
# free track after a reserved one. M7 has them in every gap, since it carries current north to
# south; M6 only in every eighth.
set track_pitch 0.064
set strap_width 0.032
set strap_offset [expr {0.016 + ($::cluster_track_phase + 2) * $track_pitch}]
set strap_spacing [expr {$track_pitch - $strap_width}]
set m6_pitch [expr {8 * $::cluster_track_period * $track_pitch}]
set m7_pitch [expr {$::cluster_track_period * $track_pitch}]

# M8 and M9 pairs are centred on the block, so abutted copies keep the same spacing. The grid
# generator takes a strap's offset to its centre line.
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
proc mesh_offset {length} {
  set pairs [expr {int(($length + $::mesh_spacing) / $::mesh_pitch)}]
  expr {round(100 * (($length - $pairs * $::mesh_pitch + $::mesh_spacing) / 2 + $::mesh_width / 2)) / 100.0}
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m8_offset [mesh_offset [expr {double([$die dy]) / $dbu}]]
set m9_offset [mesh_offset [expr {double([$die dx]) / $dbu}]]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.216 -pitch 1.44 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $m6_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $m7_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supplies are M4 rails across the macro; M5 straps over it join them to M6, as
# densely as the core's.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.216 -pitch 1.44 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5} -fixed_vias VIA45

pdngen

# M5 TO M6 VIAS
# The grid generator places no via on an M6 strap one track wide, so the kit's VIA56 is
# dropped by hand at every crossing of an M5 and an M6 strap of the same net.
proc join_m5_to_m6 {} {
  set block [ord::get_db_block]
  set via [[[ord::get_db] getTech] findVia VIA56]
  set count 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set verticals {}
    set horizontals {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        switch [[$box getTechLayer] getName] {
          M5 { lappend verticals $shape }
          M6 { lappend horizontals $shape }
        }
      }
    }
    set swire [lindex [$net getSWires] 0]
    foreach vertical $verticals {
      lassign $vertical x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      foreach horizontal $horizontals {
        lassign $horizontal hx1 hy1 hx2 hy2
        set y [expr {($hy1 + $hy2) / 2}]
        if {$x < $hx1 || $x > $hx2 || $y < $y1 || $y > $y2} continue
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr count
      }
    }
  }
  puts "GRID $count vias between M5 and M6"
}
join_m5_to_m6

# SUPPLY PINS
# The grid generator makes pins of every grid shape that reaches the edge; the block's
# supply pins must be its M9 straps alone, so the other shapes are taken off the pins.
proc keep_supply_pins_on {layer_name} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set kept {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $layer_name} { lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
    $bpin setPlacementStatus FIRM
    puts "GRID $net_name pins: [llength $kept] $layer_name straps"
  }
}
keep_supply_pins_on M9

check_power_grid -net VDD
check_power_grid -net VSS
