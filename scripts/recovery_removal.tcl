source scripts/load_layout.tcl

# Worst recovery and removal slack of each clock domain at each corner, over every asynchronous
# reset pin that the clock captures.
# one report for each speed grade that a check times
set report $report_dir/recovery_removal[expr {[info exists ::env(CHECK_TAG)] ? $::env(CHECK_TAG) : ""}].txt
set out [open $report w]
puts $out [format "%-9s %-6s %-9s %9s %8s" domain corner check wns_ns pins]
set margin [expr {[info exists ::env(CHECK_MARGIN)] ? $::env(CHECK_MARGIN) : 0.0}]
set misses 0
foreach clock {clk_core clk_fft clk_apb} {
    foreach corner {slow fast} {
        foreach {check delay} {recovery max removal min} {
            set worst ""
            set pins 0
            foreach path [find_timing_paths -path_group asynchronous -path_delay $delay -scene $corner \
                              -group_path_count 100000 -endpoint_path_count 1] {
                if {[get_name [get_property $path endpoint_clock]] ne $clock} continue
                set slack [get_property $path slack]
                incr pins
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {!$pins} {
                error "no $check check of $clock at $corner"
            }
            if {$worst < $margin} {
                incr misses
            }
            puts $out [format "%-9s %-6s %-9s %9.3f %8d" $clock $corner $check $worst $pins]
        }
    }
}
close $out
puts [read [open $report]]
puts "limit: slack of at least $margin ns"
if {$misses} {
    puts "recovery and removal: $misses misses"
    exit 1
}
puts "stage done recovery_removal"
