source flow/settings.tcl
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# The func constraints with scan_en free, so that the shift paths on the functional clocks are
# repaired too; sign-off holds scan_en by case analysis.
proc read_constraints {} {
    set ::flow_scan_free 1
    read_sdc $::sdc_func
    source $::rc_file
    # Paths into the SRAMs are repaired with sram_hold_margin more hold margin than the rest: in
    # release 1.1 they ended 0.06 ns worse in sign-off's extraction than in the flow's.
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_*" *] -filter "name =~ *_CLK"]
    if {[llength $pins] && [info exists ::sram_hold_margin]} {
        set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin}] $pins
    }
    # The FIFO SRAMs' outputs drive at most 64 fF, and sign-off's extraction of the routed net of
    # release 1.3's longest one (B_DOUT[5] of u_fifo_out_hi) read a third more than the flow's
    # estimate, so repair holds them to fifo_output_cap.
    set outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_2P_*" *] \
        -filter "direction == output"]
    if {[llength $outputs] && [info exists ::fifo_output_cap]} {
        set_max_capacitance $::fifo_output_cap $outputs
    }
}

proc load_stage {name} {
    read_libraries
    read_db $::results/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::results/$name.odb
    puts "stage done $name"
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc box_dbu {box} {
    lmap value $box { microns $value }
}

proc macro_insts {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}
