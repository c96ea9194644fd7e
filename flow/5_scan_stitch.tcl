source flow/common.tcl
source flow/scan_stitch.tcl
load_stage 4_global_place

stitch_chains $scan_chains $scan_twins $results/synchronizers.txt $results/scan_chains.json

save_stage 5_scan_stitch
