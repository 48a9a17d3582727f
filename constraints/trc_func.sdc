# CLOCKS
create_clock -name core_clk -period 689.655 [get_ports core_clk]
create_clock -name atb_clk -period 1250 [get_ports atb_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20.7 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks atb_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan multiplexers and the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] trc_common.sdc]
source /opt/signoff/sdc.tcl

# RETIRE INTERFACE
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 276 [get_ports retire_data*]
set_input_delay {*}$core_outside -min 0 [get_ports retire_data*]
set_output_delay {*}$core_outside -max 345 [get_ports retire_stall]
set_output_delay {*}$core_outside -min 0 [get_ports retire_stall]

# ATB INTERFACE
set atb_outside [at_mean_arrival atb_clk]
set atb_inputs [get_ports {atb_ready atb_afvalid atb_syncreq}]
set atb_outputs [get_ports {atb_valid atb_data* atb_bytes* atb_id* atb_afready}]
set_input_delay {*}$atb_outside -max 563 $atb_inputs
set_input_delay {*}$atb_outside -min 0 $atb_inputs
set_output_delay {*}$atb_outside -max 563 $atb_outputs
set_output_delay {*}$atb_outside -min 0 $atb_outputs

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN PORTS
# With scan_en at 0 the scan pins carry no data: scan_in reaches only deselected SI pins and
# scan_out repeats the last flop of each chain. They are bounded by the shift budget, like
# asynchronous pins, and have no budget against a functional clock.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_in*]
# No hold relation exists without a launching clock.
set_false_path -hold -from [get_ports scan_in*]

# Bounded by the shift budget, as above.
set_max_delay 4000 -ignore_clock_latency -to [get_ports scan_out*]
# No hold relation exists without a capturing clock.
set_false_path -hold -to [get_ports scan_out*]

# CROSSINGS
# Every crossing is a Gray pointer, a toggle handshake or a word held stable behind one.
# Each is bounded by the period of the faster clock of the pair, so that no receiving flop
# can see two changes of one word, without latency so that tree insertion cannot widen it.
set_max_delay 689.655 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks atb_clk]
# The synchronizers resolve these paths, so they have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks atb_clk]

# The write-side Gray pointer and flush mark need the faster period, as above.
set_max_delay 689.655 -ignore_clock_latency -from [get_clocks atb_clk] -to [get_clocks core_clk]
# Resolved by the core_clk synchronizers.
set_false_path -hold -from [get_clocks atb_clk] -to [get_clocks core_clk]

# Configuration toggle and its held word, bounded by the core_clk period as above.
set_max_delay 689.655 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Resolved by the core_clk synchronizers.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Status toggle and its held word, bounded by the core_clk period as above.
set_max_delay 689.655 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Resolved by the ring_clk synchronizers.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Configuration copy into the ATB side (atb_id), bounded by the atb_clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks atb_clk]
# Resolved by the atb_clk synchronizers.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks atb_clk]

# Status from the ATB side, bounded by the atb_clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks atb_clk] -to [get_clocks ring_clk]
# Resolved by the ring_clk synchronizers.
set_false_path -hold -from [get_clocks atb_clk] -to [get_clocks ring_clk]
