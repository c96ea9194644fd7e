source flow/common.tcl
source flow/route_settings.tcl
source flow/corners.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_corners 12_detail_route

# Hold repair on the detailed routes. The repair at global route reads estimated wires, and in
# release 1.3 sign-off's extraction of the routed layout left +0.035 ns at the fast corner on
# endpoints that the estimate had put over the 0.085 ns margin. Here the routes are extracted as
# sign-off extracts them (the kit's nominal rules, the vias at the process specification's
# maximum, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one), and the few
# endpoints under post_route_hold_margin get delay cells, routed again on their own nets.

# The SRAM clock pins take the constraints' hold uncertainty here: their extra 0.1 ns in the
# earlier repairs allows for the estimated wires, which these routes replace.
set sram_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_*" *] -filter "name =~ *_CLK"]
if {[llength $sram_clocks]} {
    set_clock_uncertainty -hold $post_route_hold_uncertainty $sram_clocks
}

proc extract_corners {tag} {
    set tech [ord::get_db_tech]
    set kept {}
    foreach {name ohms} $::via_resistance {
        set layer [$tech findLayer $name]
        lappend kept $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    # the database keeps the technology's own values
    foreach {layer ohms} $kept {
        $layer setResistance $ohms
    }
    set nominal $::results/12_route_hold.$tag.spef
    write_spef $nominal
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec python3 flow/spef_corner.py --scale $scale $nominal $::results/12_route_hold.$tag.$corner.spef
        read_spef -corner $corner $::results/12_route_hold.$tag.$corner.spef
    }
    file delete $nominal
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

extract_corners before
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $results/12_route_hold.before.txt
report_worst_slack -min -digits 3

set cells_before {}
foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The routes can run longer than the global routes that the last slew and capacitance repair read:
# a 670 um engine net ended at 309 fF of 300 in sign-off's extraction. Drivers that the extraction
# puts near a limit are repaired here, and their nets are routed again with the hold repair's.
repair_design -slew_margin $post_route_electrical_margin -cap_margin $post_route_electrical_margin
repair_timing -hold -hold_margin $post_route_hold_margin
detailed_placement
check_placement -verbose

# new and moved cells: their nets lose their wires and are routed again
set touched {}
set changed 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route hold: $changed cells added or moved, [llength $touched] nets routed again"
global_route -end_incremental

lassign $detail_layers bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $results/12_route_hold.drc.rpt \
    -verbose 1
check_antennas -report_file $results/12_route_hold.antenna.txt

extract_corners after
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_stage 12_route_hold
foreach corner {slow fast} {
    file delete $results/12_route_hold.before.$corner.spef $results/12_route_hold.after.$corner.spef
}

save_stage 12_route_hold
