source flow/common.tcl
source flow/report.tcl
load_stage 6_detail_place

set_routing_layers -signal $signal_layers
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_slack $results/7_repair.slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $results/7_repair.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/7_repair.electrical.txt
report_design_area

save_stage 7_repair
