# times in ps, capacitance in fF

set constraint_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set constraint_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set constraint_mode $::env(SIGNOFF_MODE)
}
if {$constraint_mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $constraint_mode"
}

# gpu_clk
if {$constraint_mode eq "func"} {
  set gpu_period 1000
} else {
  set gpu_period 10000
}
create_clock -name gpu_clk -period $gpu_period [get_ports gpu_clk]
set_clock_uncertainty -setup 30 [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]

# fabric_clk
if {$constraint_mode eq "func"} {
  set fabric_period 2500
} else {
  set fabric_period 10000
}
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take a wider derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test mode straps
# scan_en and test_mode are static pins that the tester holds, both low in func
# and both high while the chains shift.
if {$constraint_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set gpu_outside [at_mean_arrival gpu_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# quad request
set quad_inputs [get_ports -filter "direction == input" quad_*]
set quad_outputs [get_ports -filter "direction == output" quad_*]
set_input_delay {*}$gpu_outside -max 450 $quad_inputs
set_input_delay {*}$gpu_outside -min 0 $quad_inputs
set_output_delay {*}$gpu_outside -max 450 $quad_outputs
set_output_delay {*}$gpu_outside -min 0 $quad_outputs

# texel output
set texel_inputs [get_ports -filter "direction == input" texel_*]
set texel_outputs [get_ports -filter "direction == output" texel_*]
set_input_delay {*}$gpu_outside -max 400 $texel_inputs
set_input_delay {*}$gpu_outside -min 0 $texel_inputs
set_output_delay {*}$gpu_outside -max 400 $texel_outputs
set_output_delay {*}$gpu_outside -min 0 $texel_outputs

# l1 request and response
set l1_inputs [get_ports -filter "direction == input" l1_*]
set l1_outputs [get_ports -filter "direction == output" l1_*]
set_input_delay {*}$gpu_outside -max 550 $l1_inputs
set_input_delay {*}$gpu_outside -min 0 $l1_inputs
set_output_delay {*}$gpu_outside -max 550 $l1_outputs
set_output_delay {*}$gpu_outside -min 0 $l1_outputs

# ahb-lite, fabric_clk
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan chains
# Chains 0 to 15 are in the gpu_clk domain and chain 16 in the fabric_clk domain.
# The chain ends are timed in both modes, because the scan input pins of the
# flip-flops keep their timing checks whatever scan_en holds.
set gpu_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set gpu_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$gpu_outside -max 250 $gpu_scan_inputs
set_input_delay {*}$gpu_outside -min 0 $gpu_scan_inputs
set_output_delay {*}$gpu_outside -max 250 $gpu_scan_outputs
set_output_delay {*}$gpu_outside -min 0 $gpu_scan_outputs
set_input_delay {*}$fabric_outside -max 250 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_outside -max 250 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[16]}]

# clock domain crossings
# gpu_clk and fabric_clk are asynchronous. Every crossing enters a two-stage
# synchronizer or is data held by a synchronized handshake, so the path only
# needs a bound of one gpu_clk period, and hold between the domains is meaningless.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks gpu_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks gpu_clk]
set_false_path -hold -from [get_clocks gpu_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks gpu_clk]

# resets
# The reset pins are asserted asynchronously and released through reset_sync.
# With test_mode at 0 they reach only the synchronizer stages, which take one
# gpu_clk period as their bound. In shift the same bound covers the test bypass.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {gpu_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {gpu_rst_n fabric_rst_n}]
