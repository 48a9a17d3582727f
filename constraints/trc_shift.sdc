# CLOCKS
# The tester drives all three clock pins at 100 MHz in phase, so they form one synchronous group.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name atb_clk -period 10000 [get_ports atb_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] trc_common.sdc]
source /opt/signoff/sdc.tcl

# SCAN PORTS
# scan_en is left free and timed like the scan inputs, so that its change into and out of
# capture reaches every scan flop and clock gate within one shift cycle. The functional paths
# that capture then opens, between clocks too, are timed at the shift period, whichever clocks
# the tester pulses together.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds the functional inputs steady through shift, sets them before each capture
# pulse and strobes the outputs before that pulse, so these ports have no budget here. They
# are bounded by one tester cycle.
set functional_inputs [get_ports {retire_data* atb_ready atb_afvalid atb_syncreq ring_in_*}]
set functional_outputs [get_ports {retire_stall atb_valid atb_data* atb_bytes* atb_id* atb_afready ring_out_*}]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
# The inputs stay unchanged until after the capture pulse, so no hold relation exists.
set_false_path -hold -from $functional_inputs

# Strobed ahead of the capture pulse, and bounded by one tester cycle as above.
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
# A capture edge changes an output only after the strobe, so no hold relation exists.
set_false_path -hold -to $functional_outputs

