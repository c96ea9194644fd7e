source flow/common.tcl
source flow/route_settings.tcl
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_corners 9_cts

set_routing_layers -signal $signal_layers

# a buffer at every port that switches, beside its pin
buffer_ports

estimate_parasitics -placement
# Sign-off's slow corner takes the extracted capacitance times 1.12, so slew and capacitance are
# repaired with a margin that covers it.
repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 10_cts_repair

save_stage 10_cts_repair
