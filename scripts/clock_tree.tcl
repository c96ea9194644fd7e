source scripts/load_layout.tcl

# Arrival of each clock at every register and macro clock pin, from its port and through the root
# gate, as the mean of the early and late arrival, which is how sign-off reads a latency.
proc clock_sinks {clock} {
    set sinks {}
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$name in [lmap c [get_property $pin clocks] { get_name $c }]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

proc sink_arrivals {clock scene} {
    set head "([get_name $clock] ^) r "
    set found {}
    foreach pin [clock_sinks $clock] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "no arrival of [get_name $clock] at [get_full_name $pin] ($scene)"
        }
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        lappend found [list [get_full_name $pin] [expr {($early + $late) / 2}] [$master isBlock]]
    }
    return $found
}

# rows: clock corner sinks macros insertion earliest skew, and the pins at both ends
proc clock_tree_rows {clocks} {
    set rows {}
    foreach clock $clocks {
        set clock [get_clocks $clock]
        foreach scene [lmap scene [sta::scenes] { $scene name }] {
            set arrivals [lsort -real -index 1 [sink_arrivals $clock $scene]]
            if {![llength $arrivals]} {
                error "clock [get_name $clock] reaches no register"
            }
            set macros [llength [lsearch -all -index 2 $arrivals 1]]
            lassign [lindex $arrivals 0] first_pin first
            lassign [lindex $arrivals end] last_pin last
            lappend rows [list [get_name $clock] $scene [llength $arrivals] $macros $last $first \
                [expr {$last - $first}] $first_pin $last_pin]
        }
    }
    return $rows
}

proc write_clock_tree_report {file clocks corner max_insertion max_skew} {
    set misses 0
    set out [open $file w]
    puts $out [format "%-9s %-6s %6s %6s %9s %9s %6s  %s" clock corner sinks macros insertion earliest skew verdict]
    foreach row [clock_tree_rows $clocks] {
        lassign $row clock scene sinks macros last first skew first_pin last_pin
        set verdict "-"
        if {$scene eq $corner} {
            set verdict pass
            if {$last > $max_insertion + 1e-6 || $skew > $max_skew + 1e-6} {
                set verdict FAIL
                incr misses
            }
        }
        puts $out [format "%-9s %-6s %6d %6d %9.3f %9.3f %6.3f  %s" $clock $scene $sinks $macros $last $first $skew $verdict]
        puts $out "          earliest $first_pin"
        puts $out "          latest   $last_pin"
    }
    puts $out "limits at $corner: insertion $max_insertion ns, skew $max_skew ns"
    close $out
    return $misses
}

set limit_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set limit_insertion [expr {[info exists ::env(CHECK_INSERTION)] ? $::env(CHECK_INSERTION) : 2.7}]
set limit_skew [expr {[info exists ::env(CHECK_SKEW)] ? $::env(CHECK_SKEW) : 0.6}]
set report $report_dir/clock_tree.txt
set misses [write_clock_tree_report $report {clk_core clk_fft clk_apb} $limit_corner $limit_insertion $limit_skew]
puts [read [open $report]]
if {$misses} {
    puts "clock tree: $misses clocks over the limits"
    exit 1
}
puts "stage done clock_tree"
