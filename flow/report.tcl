# slack by clock, as the worst and total negative slack of its endpoints
proc report_clock_slack {file} {
    set out [open $file w]
    foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
        foreach side {max min} {
            set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.0]
            set worst 0.0
            set total 0.0
            foreach path $paths {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                set total [expr {$total + $slack}]
            }
            puts $out [format "%-8s %-5s wns %8.3f tns %10.3f failing %d" $clock $side $worst $total [llength $paths]]
        }
    }
    close $out
}

# Worst setup path ending in each unit, named by the first level of the endpoint's instance.
# Paths from scan_en are left out: it is constant in the functional mode.
proc report_unit_paths {file} {
    set worst {}
    foreach clock [lmap c [all_clocks] { get_name $c }] {
        foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 20000 \
                          -endpoint_path_count 1] {
            set start [get_full_name [get_property $path startpoint]]
            if {$start eq "scan_en"} continue
            set end [get_full_name [get_property $path endpoint]]
            set unit [lindex [split $end "./"] 0]
            if {![string match u_* $unit]} {
                set unit ports
            }
            set slack [get_property $path slack]
            if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
                dict set worst $unit [list $slack $clock $start $end]
            }
        }
    }
    set out [open $file w]
    foreach unit [lsort [dict keys $worst]] {
        lassign [dict get $worst $unit] slack clock start end
        puts $out [format "%-14s %8.3f %-8s %s -> %s" $unit $slack $clock $start $end]
    }
    close $out
}

# Cell area over free area in each region of the floorplan, where the free area leaves out
# macros and hard placement blockages. A cell counts where its origin lies.
proc report_region_use {regions file} {
    set scale [expr {double([[block] getDbUnitsPerMicron])}]
    set taken {}
    foreach inst [macro_insts] {
        lappend taken [$inst getBBox]
    }
    foreach blockage [[block] getBlockages] {
        if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
            lappend taken [$blockage getBBox]
        }
    }
    set out [open $file w]
    puts $out [format "%-16s %10s %10s %11s" region free_um2 cells_um2 utilization]
    foreach {name box} $regions {
        lassign [box_dbu $box] x1 y1 x2 y2
        set free [expr {double($x2 - $x1) * ($y2 - $y1)}]
        foreach other $taken {
            set width [expr {min($x2, [$other xMax]) - max($x1, [$other xMin])}]
            set height [expr {min($y2, [$other yMax]) - max($y1, [$other yMin])}]
            if {$width > 0 && $height > 0} {
                set free [expr {$free - double($width) * $height}]
            }
        }
        set area 0.0
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            lassign [$inst getLocation] x y
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        set use [expr {$free > 0 ? $area / $free : 0.0}]
        puts $out [format "%-16s %10.0f %10.0f %11.3f" $name [expr {$free / $scale / $scale}] \
            [expr {$area / $scale / $scale}] $use]
    }
    close $out
}
