source flow/common.tcl
source flow/route_settings.tcl
source flow/corners.tcl
source flow/report.tcl
source flow/spares.tcl
set ::clock_tree_built 1
load_corners 13_final

proc eco_find {kind name} {
    switch $kind {
        instance {
            return [[block] findInst $name]
        }
        net {
            return [[block] findNet $name]
        }
        master {
            return [[ord::get_db] findMaster $name]
        }
        pin {
            set split [string last / $name]
            set inst [[block] findInst [string range $name 0 [expr {$split - 1}]]]
            if {$split <= 0 || $inst eq "NULL"} {
                return NULL
            }
            return [$inst findITerm [string range $name [expr {$split + 1}] end]]
        }
    }
    error "unknown kind $kind"
}

# a net whose pins change loses its wires and is routed again
set eco_nets {}
set eco_cells {}

proc eco_touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_nets $net] < 0} {
        lappend ::eco_nets $net
    }
}

# The revision ties, the spare gates and the tie nets are dont_touch: the flag is lifted for the
# edit and set again after it.
proc eco_edit {objects script} {
    set objects [lsearch -all -inline -not -exact $objects NULL]
    set kept [lmap object $objects { $object isDoNotTouch }]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $objects flag $kept {
        $object setDoNotTouch $flag
    }
}

proc eco_resize {name master_name} {
    set inst [eco_find instance $name]
    set master [eco_find master $master_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            eco_touch [$iterm getNet]
        }
    }
    eco_edit [list $inst] {
        if {![$inst swapMaster $master]} {
            error "eco: $master_name does not have the pins of [[$inst getMaster] getName] ($name)"
        }
    }
    lappend ::eco_cells $inst
}

proc eco_insert_buffer {net_name master_name name loads} {
    set net [eco_find net $net_name]
    set master [eco_find master $master_name]
    set library_cell [lindex [get_lib_cells -quiet $master_name] 0]
    if {$library_cell eq "" || ![get_property $library_cell is_buffer]} {
        error "eco: $master_name is not a buffer"
    }
    set input ""
    set output ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            set input [$mterm getName]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set output [$mterm getName]
        }
    }

    # the named loads, or every load of the net with its output ports
    set moved_iterms {}
    set moved_bterms {}
    if {[llength $loads]} {
        foreach load $loads {
            set iterm [eco_find pin $load]
            if {[$iterm getNet] ne $net} {
                error "eco: $load is not on $net_name"
            }
            lappend moved_iterms $iterm
        }
    } else {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend moved_iterms $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend moved_bterms $bterm
            }
        }
    }
    if {[llength $moved_iterms] + [llength $moved_bterms] == 0} {
        error "eco: $net_name has no load to buffer"
    }

    set buffer [odb::dbInst_create [block] $master $name]
    set buffered [odb::dbNet_create [block] ${name}_net]
    eco_edit [concat [list $net] [lmap iterm $moved_iterms { $iterm getInst }]] {
        foreach iterm $moved_iterms {
            $iterm disconnect
            $iterm connect $buffered
        }
        foreach bterm $moved_bterms {
            $bterm disconnect
            $bterm connect $buffered
        }
        [$buffer findITerm $input] connect $net
        [$buffer findITerm $output] connect $buffered
    }

    # at the centre of its loads, for the legalizer to settle
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm $moved_iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    foreach bterm $moved_bterms {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    eco_touch $net
    eco_touch $buffered
    lappend ::eco_cells $buffer
}

proc eco_add_net {name} {
    odb::dbNet_create [block] $name
}

proc eco_connect {pin_name net_name} {
    set iterm [eco_find pin $pin_name]
    set net [eco_find net $net_name]
    set old [$iterm getNet]
    eco_touch $old
    eco_touch $net
    eco_edit [list [$iterm getInst] $old $net] {
        if {$old ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

proc eco_disconnect {pin_name} {
    set iterm [eco_find pin $pin_name]
    set old [$iterm getNet]
    eco_touch $old
    eco_edit [list [$iterm getInst] $old] {
        $iterm disconnect
    }
}

# clock port net of a flop, through the tree and the root gates
proc clock_source_net {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return NULL
    }
    set net [clock_root_net [$pin getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || [[$gate findITerm CLK] getNet] eq "NULL"} {
            return $net
        }
        set net [clock_root_net [[$gate findITerm CLK] getNet]]
    }
    return $net
}

# A spare flop's new reset net must already reset a register of the flop's clock and not be a tie.
proc spare_reset_fault {flop_name net_name} {
    set flop [eco_find instance $flop_name]
    set net [eco_find net $net_name]
    set clock [clock_source_net $flop]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            return "$net_name, the new reset of $flop_name, is a tie"
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "RESET_B" || [string match spare_* [$inst getName]]} continue
        if {$clock ne "NULL" && [clock_source_net $inst] eq $clock} {
            return ""
        }
    }
    return "$net_name resets no register of the clock of $flop_name"
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc cell_snapshot {} {
    set cells {}
    foreach inst [[block] getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    return $cells
}

source $results/eco_changes.tcl

# names that the list uses, all checked before any edit
set faults {}
foreach {kind name} $eco_required {
    if {[eco_find $kind $name] eq "NULL"} {
        lappend faults "no $kind $name"
    }
}
foreach {kind name} $eco_unused {
    if {[eco_find $kind $name] ne "NULL"} {
        lappend faults "$kind $name exists already"
    }
}
if {[llength $faults] == 0} {
    foreach {flop_name net_name} $eco_spare_resets {
        set fault [spare_reset_fault $flop_name $net_name]
        if {$fault ne ""} {
            lappend faults $fault
        }
    }
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "eco refused: $fault"
    }
    error "the change list names what the design lacks or already has, or moves a spare flop's reset to\
        no reset of its domain ([llength $faults])"
}

# An empty list leaves the routed layout as it is, so no step below may run.
if {[llength $eco_edits] == 0} {
    puts "eco: no changes, the routed layout is kept"
} else {
    set cells_before [cell_snapshot]
    if {!$eco_metal_only} {
        remove_fillers
    }

    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    foreach edit $eco_edits {
        puts "eco: [join $edit]"
        {*}$edit
    }

    # Legal cells stay where they are, so only the new and resized cells and the neighbours that
    # make room for them move. Their nets are routed again.
    if {[llength $eco_cells]} {
        detailed_placement
        set moved 0
        foreach inst [[block] getInsts] {
            set name [$inst getName]
            if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
            incr moved
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {POWER GROUND}} {
                    eco_touch [$iterm getNet]
                }
            }
        }
        puts "eco: $moved cells placed, resized or moved"
    }

    foreach net $eco_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $eco_nets] nets routed again"
    set nets_file [open $results/14_eco.nets.txt w]
    puts $nets_file [join [lsort [lmap net $eco_nets { $net getName }]] \n]
    close $nets_file
    global_route -end_incremental

    # A metal-only change takes antenna cures from metal alone, since a diode is a new cell.
    lassign $detail_layers bottom top
    set antenna_cure [expr {$eco_metal_only ? "-bridge_antennas" : ""}]
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $results/14_eco.drc.rpt \
        -verbose 1 {*}$antenna_cure
    check_antennas -report_file $results/14_eco.antenna.txt

    if {$eco_metal_only} {
        set changed {}
        set cells_after [cell_snapshot]
        foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
            set before [expr {[dict exists $cells_before $name] ? [dict get $cells_before $name] : "none"}]
            set after [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : "none"}]
            if {$before ne $after} {
                lappend changed "$name: $before -> $after"
            }
        }
        if {[llength $changed]} {
            puts [join [lrange $changed 0 19] \n]
            error "metal-only change altered [llength $changed] cells"
        }
        puts "eco: metal only, all [dict size $cells_after] cells unchanged"
    } else {
        filler_placement $fill_masters
    }
    global_connect
    check_placement -verbose
}

file mkdir $results/final
write_def $results/final/$::env(FLOW_TOP).def
write_verilog $results/final/$::env(FLOW_TOP).v
write_verilog -include_pwr_gnd $results/final/$::env(FLOW_TOP).pg.v

save_stage 14_eco

# slack on extracted wires; the router's patches are dropped by extraction, so this comes last
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final/$::env(FLOW_TOP).spef
read_spef $results/final/$::env(FLOW_TOP).spef
report_stage 14_eco
