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
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
