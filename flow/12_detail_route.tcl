source flow/common.tcl
source flow/route_settings.tcl
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_corners 11_global_route

set_routing_layers -signal $signal_layers
lassign $detail_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $results/12_detail_route.drc.rpt \
    -verbose 1

check_antennas -report_file $results/12_detail_route.antenna.txt

save_stage 12_detail_route
