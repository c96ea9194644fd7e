source flow/common.tcl
source flow/route_settings.tcl

# One session for each view: with several corners loaded, a timing model takes the slow corner's
# clock-to-output at the fast one too.
set view $::env(VIEW)
set handoff $::env(HANDOFF_DIR)
set top $::env(FLOW_TOP)

# Parasitics by the kit's nominal rules, which the corners scale. The technology LEF gives the
# contact's resistance only, so the vias take the process specification's maximum (Contact & Via
# Resistances), as sign-off extracts them at every corner.
if {$view eq "parasitics"} {
    read_db $::env(VIEW_DB)
    foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(VIEW_DIR)/$top.spef
    puts "stage done view $view"
    exit
}

set corner_libs [dict create slow $slow_libs fast $fast_libs typ $typ_libs]
set corner [expr {[dict exists $corner_libs $view] ? $view : "slow"}]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# The timing views count no outside driver: the block's user gives its own.
if {[dict exists $corner_libs $view]} {
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
set ::flow_scan_free 0
read_sdc [expr {$view eq "shift" ? $sdc_shift : $sdc_func}]
if {[dict exists $corner_libs $view]} {
    read_spef $handoff/${top}_$view.spef
}

switch $view {
    abstract {
        write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
    }
    func - func-100 - shift {
        write_sdc -no_timestamp $handoff/$top.$view.resolved.sdc
    }
    default {
        write_timing_model -library_name ${top}_$view $handoff/${top}_$view.lib
    }
}
puts "stage done view $view"
