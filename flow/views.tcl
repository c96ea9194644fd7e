source flow/common.tcl
source flow/route_settings.tcl

# One session for each view: with several corners loaded, a timing model takes the slow corner's
# clock-to-output at the fast one too.
set view $::env(VIEW)
set handoff $::env(HANDOFF_DIR)
set top $::env(FLOW_TOP)
set corner_libs [dict create slow $slow_libs fast $fast_libs typ $typ_libs]
set corner [expr {[dict exists $corner_libs $view] ? $view : "slow"}]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $results/13_final.odb

# The timing views count no outside driver: the block's user gives its own.
if {[dict exists $corner_libs $view]} {
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
set ::flow_scan_free 0
read_sdc [expr {$view eq "shift" ? $sdc_shift : $sdc_func}]
read_spef $results/final/$top.spef

switch $view {
    abstract {
        write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
    }
    func - shift {
        write_sdc -no_timestamp $handoff/$top.$view.sdc
    }
    default {
        write_timing_model -library_name ${top}_$view $handoff/${top}_$view.lib
    }
}
puts "stage done view $view"
