source flow/common.tcl
load_stage 5_scan_stitch

set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

save_stage 6_detail_place
