source /opt/signoff/sdc.tcl

# scan clock
# The tester drives one scan clock into all three clock ports, so every chain shifts on it and
# the chains need no lockup latches.
create_clock -name scan_clk -period 40.0 [get_ports {clk_core clk_fft clk_apb}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# Held at 1 while shifting: the flops take their scan input, the root gates are open through
# their test enable and the reset synchronizer outputs are held inactive.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fft clk_apb}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# every port, at 40% of the scan period
set scan_edge [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$scan_edge -max 16.0 $inputs
set_input_delay {*}$scan_edge -min 0.0 $inputs
set_output_delay {*}$scan_edge -max 16.0 $outputs
set_output_delay {*}$scan_edge -min 0.0 $outputs
