source flow/common.tcl
load_stage 3_pdn

set_routing_layers -signal $signal_layers

# buffers of synthesis go, so that repair buffers by place
remove_buffers

global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

save_stage 4_global_place
