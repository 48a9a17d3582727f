# ARGUMENTS
lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count $threads

# LIBRARIES
# Slow corner only, LVT and RVT (SLVT is not used yet). The SRAM comes last because
# the first file sets the units.
foreach tag {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_*.lib] 0]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Every inferred flop with a synchronous reset must have a scan twin (SDFH for DFFHQN), so
# DFFHQx4, the negative-edge flops and the latches stay out. The asynchronous set/reset flop
# stays in for the reset synchronizers, which are kept off the chains. Scan flops and clock
# gates come only from the scan step and the RTL's own wrappers.
set_dont_use {
  DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# REGISTERS
# Keep every register of the RTL as written, so that equivalence and the RTL checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HIERARCHY
# Optimise across module borders but keep every cell named under its unit, so that the
# placement regions and the per-unit counts can find cells by path.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top trc_top {*}$rtl_files
read_sdc -read_dir [file dirname $sdc_file] -read_dir /opt/signoff $sdc_file

# The stages lead the equivalence checker from the RTL's registers to the netlist's. Without
# them it found no relation between the registers once the scan flops were in (run R11).
synthesize -stages $out_dir/stages
report_results
report_checks -path_count 5 > $out_dir/checks.rpt
report_cell_usage > $out_dir/cells.rpt
write_netlist -flat -paths $out_dir/trc_top.v
