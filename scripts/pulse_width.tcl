source scripts/load_layout.tcl

# High and low clock pulse width at every register, latch and macro clock pin of the routed
# layout, with the tree's own rise and fall delays, 5% OCV and pessimism removal. The limit is
# the stress run's 45% of the period, so the duty cycle that the root gates and the tree deliver
# is held to the same bound as the pulses counted at the gates in simulation.
set fraction [expr {[info exists ::env(CHECK_PULSE)] ? $::env(CHECK_PULSE) : 0.45}]
set clocks {clk_core clk_fft clk_apb}
set sink_clock [dict create]
foreach clock $clocks {
    set_min_pulse_width [expr {$fraction * [get_property [get_clocks $clock] period]}] [get_clocks $clock]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {$clock in [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]} {
            dict set sink_clock [get_full_name $pin] $clock
        }
    }
}

# one row for each pin and level
set rows {}
foreach scene {slow fast} {
    with_output_to_variable text {
        report_check_types -min_pulse_width -format end -max_count 1000000 -scene $scene -digits 4 -no_line_splits
    }
    set header 0
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
                 $line -> pin level required actual slack]} {
            lappend rows [list $scene $pin $level $required $actual]
        } elseif {$header < 3} {
            incr header
        } else {
            error "unparsed pulse width line: $line"
        }
    }
}

# worst width of each clock, corner and level, and every sink seen at both levels
# one report for each speed grade that a check times
set report $report_dir/pulse_width[expr {[info exists ::env(CHECK_TAG)] ? $::env(CHECK_TAG) : ""}].txt
set out [open $report w]
puts $out [format "%-9s %-6s %-5s %6s %9s %9s %7s  %s" clock corner level pins limit_ns worst_ns percent verdict]
set misses 0
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {$fraction * $period}]
    foreach scene {slow fast} {
        foreach level {high low} {
            set worst ""
            set worst_pin ""
            set seen [dict create]
            foreach row $rows {
                lassign $row row_scene pin row_level required actual
                if {$row_scene ne $scene || $row_level ne $level} continue
                if {![dict exists $sink_clock $pin] || [dict get $sink_clock $pin] ne $clock} continue
                dict set seen $pin 1
                if {$worst eq "" || $actual < $worst} {
                    set worst $actual
                    set worst_pin $pin
                }
            }
            set expected [llength [lsearch -all [dict values $sink_clock] $clock]]
            if {[dict size $seen] != $expected} {
                error "$clock $scene $level: [dict size $seen] of $expected clock pins have a pulse width check"
            }
            set verdict pass
            if {$worst < $limit - 1e-6} {
                set verdict FAIL
                incr misses
            }
            puts $out [format "%-9s %-6s %-5s %6d %9.3f %9.3f %6.1f%%  %s" $clock $scene $level \
                [dict size $seen] $limit $worst [expr {100.0 * $worst / $period}] $verdict]
            puts $out "          at $worst_pin"
        }
    }
}
puts $out "limit: [expr {100.0 * $fraction}]% of each period, high and low, at both corners"
close $out
puts [read [open $report]]
if {$misses} {
    puts "pulse width: $misses misses"
    exit 1
}
puts "stage done pulse_width"
