source flow/common.tcl
load_stage $::env(FLOW_STAGE)

write_def $results/placed.def
write_verilog $results/placed.v
puts "stage done export"
