source scripts/load_layout.tcl

# Slack of every endpoint that a net of the change reaches, on the worst path through that net,
# at both corners. The nets are those that the ECO stage routed again.
set nets_file $results/14_eco.nets.txt
if {![file exists $nets_file]} {
    error "no $nets_file: the change list routed no net"
}
set names [split [string trim [read [open $nets_file]]] \n]
if {![llength $names]} {
    error "$nets_file lists no net"
}

set worst {}
set endpoints {}
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "net $name of the change is not in the design"
    }
    foreach corner {slow fast} {
        foreach delay {max min} {
            foreach path [find_timing_paths -through $net -path_delay $delay -scene $corner \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set endpoint [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                set key [list $endpoint $corner $delay]
                if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                    dict set worst $key $slack
                }
                if {$endpoint ni $endpoints} {
                    lappend endpoints $endpoint
                }
            }
        }
    }
}
if {![llength $endpoints]} {
    error "the nets of the change reach no timed endpoint"
}

set report $report_dir/eco_slack.txt
set out [open $report w]
puts $out [format "%-60s %9s %9s %9s %9s" endpoint slow_max slow_min fast_max fast_min]
set least {}
foreach endpoint [lsort $endpoints] {
    set row {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            set key [list $endpoint $corner $delay]
            if {[dict exists $worst $key]} {
                set slack [dict get $worst $key]
                lappend row [format %9.3f $slack]
                if {![dict exists $least "$corner $delay"] || $slack < [dict get $least "$corner $delay"]} {
                    dict set least "$corner $delay" $slack
                }
            } else {
                lappend row [format %9s -]
            }
        }
    }
    puts $out [format "%-60s %s" $endpoint [join $row " "]]
}
close $out
puts "[llength $names] nets of the change reach [llength $endpoints] endpoints ($report)"
set margin [expr {[info exists ::env(CHECK_MARGIN)] ? $::env(CHECK_MARGIN) : 0.0}]
set misses 0
dict for {scene slack} $least {
    puts [format "worst %-9s %8.3f ns" $scene $slack]
    if {$slack < $margin} {
        incr misses
    }
}
if {$misses} {
    puts "eco slack: $misses corners under $margin ns"
    exit 1
}
puts "stage done eco_slack"
