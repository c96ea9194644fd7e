source /opt/signoff/sdc.tcl

# clocks
# The clk_core period is that of the speed grade, 85 MHz unless CORE_PERIOD gives the 100 MHz
# grade's 10.0 ns. Every bound below that counts in core cycles follows it.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 11.764
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fft -period 14.153 [get_ports clk_fft]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# 3% of the 85 MHz period at both grades, since 3% of 10 ns would be less
set_clock_uncertainty -setup 0.353 [get_clocks clk_core]
set_clock_uncertainty -setup 0.425 [get_clocks clk_fft]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# Held at 0 in the functional mode. The layout's repair stages set flow_scan_free so that the
# shift paths, timed here on the functional clocks, also get hold repair.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fft clk_apb}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# clk_fft: tone streams on the west edge
set fft_edge [at_mean_arrival clk_fft]
set tone_inputs [get_ports tone_in_*]
set tone_outputs [get_ports tone_out_*]
set_input_delay {*}$fft_edge -max 5.7 $tone_inputs
set_input_delay {*}$fft_edge -min 0.0 $tone_inputs
set_output_delay {*}$fft_edge -max 6.4 $tone_outputs
set_output_delay {*}$fft_edge -min 0.0 $tone_outputs

# clk_apb: register bus on the north edge
set apb_edge [at_mean_arrival clk_apb]
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports {apb_* irq} -filter "direction == output"]
set_input_delay {*}$apb_edge -max 11.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 11.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# scan ports
# Each chain stays inside one clock domain, so its ports take the clock of the flops that they
# meet, at 40% of its period. Before stitching they meet nothing and take clk_core, as does
# scan_en, which is constant here.
proc scan_port_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
        set cell [get_cells -quiet -of_objects $end]
        if {$cell eq ""} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
            set clocks [get_property $pin clocks]
            if {[llength $clocks]} {
                return [get_name [lindex $clocks 0]]
            }
        }
    }
    return clk_core
}

set scan_clocks [dict create clk_core [get_ports scan_en]]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    dict lappend scan_clocks [scan_port_clock $port] $port
}
dict for {clock ports} $scan_clocks {
    set scan_edge [at_mean_arrival $clock]
    set scan_delay [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set inputs {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$scan_edge -max $scan_delay $inputs
        set_input_delay {*}$scan_edge -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$scan_edge -max $scan_delay $outputs
        set_output_delay {*}$scan_edge -min 0.0 $outputs
    }
}

# asynchronous inputs
# Resets and stop requests reach only synchronizers. Each takes a clock of its own domain so that
# its paths count as constrained, and each path is bounded by one clk_core period, the shortest of
# the three, so a change reaches every first stage within a cycle of any domain. The synchronizer
# resolves the arrival, so the hold and removal checks are removed.
set_input_delay -clock clk_core 0.0 [get_ports {rst_por_n rst_core_n core_stop_req}]
set_input_delay -clock clk_fft 0.0 [get_ports {rst_fft_n fft_stop_req}]
set_input_delay -clock clk_apb 0.0 [get_ports rst_apb_n]
set async_inputs [get_ports {rst_por_n rst_core_n rst_fft_n rst_apb_n core_stop_req fft_stop_req}]
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
# In scan shift the same inputs are held to a hold check against the scan clock, so the layout's
# repair stages keep that check here too.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_false_path -hold -from $async_inputs
}

# asynchronous outputs
# The stop acknowledges are levels that the power manager synchronizes. Each is bounded by one
# clk_core period from its register, and has no hold check.
set async_outputs [get_ports {core_stop_ack fft_stop_ack}]
set_max_delay $core_period -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# crossings between clk_core and clk_fft
# The FIFO pointers cross in Gray code and the path state crosses as a level, each into a
# synchronizer. The bound is the smaller period, so no two Gray bits part by more than one
# capture cycle. The synchronizer resolves the arrival, so there is no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fft]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fft] -to [get_clocks clk_core]

# crossings between clk_core and clk_apb
# Configuration and status cross by a request and acknowledge handshake, whose data is stable
# while the synchronized request travels. The bound is the smaller period. No hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]

# crossings between clk_fft and clk_apb
# Counters, status and the stop handshake cross by handshake or into a synchronizer. The bound
# is the smaller period. No hold check.
set_max_delay 14.153 -ignore_clock_latency -from [get_clocks clk_fft] -to [get_clocks clk_apb]
set_max_delay 14.153 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_fft]

# hold of the crossings
# The synchronizers resolve the arrival, so no crossing has a hold check. In scan shift, though,
# every clock pin carries the one scan clock and each crossing is a path with a hold check, so
# the layout's repair stages hold every crossing instead to a data path of at least 0.32 ns, more
# than the skew between the domains' trees at the fast corner with 0.05 ns to spare (0.25 ns left
# a crossing 8 ps from a hold miss in shift mode on the layout of release 1.3).
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_min_delay 0.32 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fft]
    set_min_delay 0.32 -ignore_clock_latency -from [get_clocks clk_fft] -to [get_clocks clk_core]
    set_min_delay 0.32 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
    set_min_delay 0.32 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
    set_min_delay 0.32 -ignore_clock_latency -from [get_clocks clk_fft] -to [get_clocks clk_apb]
    set_min_delay 0.32 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_fft]
} else {
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fft]
    set_false_path -hold -from [get_clocks clk_fft] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
    set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_fft] -to [get_clocks clk_apb]
    set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_fft]
}
