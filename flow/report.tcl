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
