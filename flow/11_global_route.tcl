source flow/common.tcl
source flow/route_settings.tcl
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_corners 10_cts_repair

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# no -allow_congestion: an overflow stops the flow here, ahead of detailed routing
global_route -congestion_report_file $results/11_global_route.congestion.rpt

estimate_parasitics -global_routing

# The clock tree stage balances its roots on wires estimated from the placement. On the global
# routes the trees below the engine's gates came out up to 0.3 ns later than the taps' trees, so
# every root is balanced once more on the routes before timing repair.
source flow/clock_balance.tcl
set balance_parasitics -global_routing
set balance_corner slow
set core_roots {}
set core_macros {}
set core_captures {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_core_tap_[0-9]+$} $name] || $name eq "clk_core_free"} {
        lappend core_roots $name
    } elseif {[regexp {^clk_core_capture_u_bank[0-9]+$} $name]} {
        lappend core_captures $name
    } elseif {[string match clk_core_tap_u_* $name] && ![string match *_pad* $name]} {
        lappend core_macros $name
    } elseif {[[$inst getMaster] getName] eq $clock_gate_master && [string match u_engine.* $name]} {
        lappend core_roots $name
    }
}
# the tree cells are don't-touch for repair, which would also refuse the pads
set kept {}
foreach inst [[block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
set latency [balance_roots clk_core $core_roots $core_macros 0.0 $core_captures]
# The SRAM taps of clk_fft keep the balance of the clock tree stage. Padded here, the FIFO rows'
# taps came out up to 0.7 ns later routed than the global routes showed.
balance_roots clk_fft [list clk_fft_free u_clkrst.u_fft_gate.u_gate] {} $latency
# the clk_apb tree's root is the first cell after the pads of the clock tree stage
set apb_root [[lindex [[[block] findNet clk_apb] getITerms] 0] getInst]
while {[string match *_pad* [$apb_root getName]]} {
    foreach iterm [[output_net $apb_root] getITerms] {
        if {![$iterm isOutputSignal]} {
            set apb_root [$iterm getInst]
        }
    }
}
puts "clk_apb tree root [$apb_root getName]"
balance_roots clk_apb [list [$apb_root getName]] {} $latency
foreach inst $kept {
    $inst setDoNotTouch 1
}
set_dont_touch [get_cells *_pad*]
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin
# Setup repair on the routes adds buffers, and the routes run longer than the placement estimate
# that the repair before the tree read: a 900 um stage-to-stage net ended at 300 fF in the flow's
# extraction and 327 fF in sign-off's, which reads maximum capacitance 12% over the nominal. Slew
# and capacitance are repaired once more with the margin, ahead of the hold repair.
repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin
repair_timing -hold -hold_margin $hold_margin
# Hold repair buffers the SRAM outputs and long nets after that, and the detailed routes run
# longer again: in release 1.3 a FIFO SRAM output reached 84 fF of its 64 and two setup buffers
# 376 fF of 300 in sign-off's extraction. Both are repaired once more after the hold repair. A
# hold repair after this one left a buf_1 at 332 fF of 300 on the detailed routes.
repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $results/11_global_route.congestion.rpt

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $results/11_global_route.antenna.txt

estimate_parasitics -global_routing
report_stage 11_global_route

save_stage 11_global_route
