set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set_thread_count $threads

# ROUTER HOOKS
# Steps that only the installed router offers are kept in the tools folder and named by
# PNR_HOOKS. Without that file every hook is skipped and the flow runs on stock commands.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }
proc run_hook {name args} {
  if {[info commands hook_$name] ne ""} { hook_$name {*}$args }
}

# LIBRARIES
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef

# A session may load fewer corners (CORNERS=ss), as the clock and view scripts do, since with
# several loaded the timer mixes them in latencies and models.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss tt ff}}]
define_corners {*}$corners
set corner_libraries {}
foreach corner $corners {
  set tag [string toupper $corner]
  # SLVT is offered to timing repair only; the specification allows up to 32% of the cells.
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set library [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
      read_liberty -corner $corner $library
      dict lappend corner_libraries $corner $library
    }
  }
  # The SRAM has one typical view, so every corner reads it; the SDC derates it by 10%.
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  dict lappend corner_libraries $corner $lib_dir/fakeram_256x64.lib
}

# CELLS KEPT OUT OF REPAIR
# The weakest drives are barred as in the kit (the HB delay cells among them, until hold
# repair). Flops without a scan twin stay out as in synthesis.
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx*}
}

# PARASITICS
# Layer values from the kit. M8 and M9 carry only the grid, but the kit gives them no
# resistance, which stops the power analysis, so the extraction rules' sheet values are set.
proc set_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# DESIGN FROM AN EARLIER STAGE
proc load_stage {stage} {
  read_db $::build/$stage/trc_top.odb
  set_mode func
  read_sdc $::env(SDC_FUNC)
  set_parasitics
  bar_cells
}

# SHIFT MODE
# From the routing stage on, the scan paths are also timed with the shift constraints, in
# scenes of their own at every corner loaded, so that hold repair sees the scan inputs
# against the built trees. Commands then go back to the functional mode.
proc add_shift_mode {} {
  read_sdc -mode shift $::env(SDC_SHIFT)
  foreach corner $::corners {
    define_scene shift_$corner -mode shift -liberty [dict get $::corner_libraries $corner]
  }
  set_mode func
}

# EXTRACTION
# The kit's technology LEF gives the cuts no resistance, so the extractor would count every
# via as a short. The values of the platform's RC file go into the database first, in ohms.
# The timer takes extracted wires only from a SPEF, so the stage's SPEF is written and read.
proc extract_routed {stage} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  file mkdir $::build/$stage
  write_spef $::build/$stage/trc_top.spef
  read_spef $::build/$stage/trc_top.spef
}

# GLOBAL ROUTING CAPACITY
# The reserved M6 and M7 tracks are obstructions already, so their capacity is gone before
# any adjustment. M2 and M3 carry the pin access under the padded cells and keep more in
# hand for the detailed router. The block is shallow, so most of its wire runs east to west:
# at run R2 the horizontal M4 and M6 were 67% and 58% used against 21% and 10% on M5 and
# M7, and the detailed router closed with no violation. The horizontal layers above M2
# therefore keep less in hand than the vertical ones.
proc global_routing_adjustments {} {
  set_global_routing_layer_adjustment M2 0.25
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.10
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M7 0.20
}

proc save_stage {stage} {
  file mkdir $::build/$stage
  write_db $::build/$stage/trc_top.odb
  write_def $::build/$stage/trc_top.def
  write_verilog $::build/$stage/trc_top.v
}

# STAGE SLACK
# Worst and total negative slack of setup and hold at the slow and fast corners, for the run
# table. The same lines go to the log and to reports/slack.rpt.
proc report_stage_slack {stage} {
  set lines {}
  foreach {check delay} {setup max hold min} {
    foreach corner {ss ff} {
      if {$corner ni $::corners} continue
      lappend lines [format "%s %-5s %s WNS %8.1f ps  TNS %10.1f ps" [string toupper $stage] $check $corner \
        [worst_slack -$delay -scene $corner] [total_negative_slack -$delay -scene $corner]]
    }
  }
  foreach corner {ss ff} {
    if {"shift_$corner" ni [lmap scene [get_scenes] {get_name $scene}]} continue
    lappend lines [format "%s shift hold %s WNS %8.1f ps  TNS %10.1f ps" [string toupper $stage] $corner \
      [worst_slack -min -scene shift_$corner] [total_negative_slack -min -scene shift_$corner]]
  }
  file mkdir $::build/$stage/reports
  set handle [open $::build/$stage/reports/slack.rpt w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}
