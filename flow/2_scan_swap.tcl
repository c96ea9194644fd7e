source flow/common.tcl
source flow/scan_swap.tcl
load_stage 1_floorplan

set count [swap_scan_flops $scan_twins]
puts "scan: $count flops swapped for their scan twins"

set left 0
foreach inst [[block] getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "$left flops have no scan twin"
}

save_stage 2_scan_swap
