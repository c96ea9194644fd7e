source scripts/load_layout.tcl

# Every setup endpoint of the functional mode at the slow corner whose slack is below
# STUDY_SLACK, with its start, its clocks and its slack, and the full report of the worst path of
# each start and end unit pair, for scripts/timing_study.py to sort into groups.
set corner [expr {[info exists ::env(STUDY_CORNER)] ? $::env(STUDY_CORNER) : "slow"}]
set slack_limit [expr {[info exists ::env(STUDY_SLACK)] ? $::env(STUDY_SLACK) : 2.0}]
set out_dir $::env(STUDY_OUT)
file mkdir $out_dir

# cell and wire parts of a path's data arrival: the step into an output pin is the cell's, the
# step into an input pin the wire's
proc path_parts {end} {
    set cell 0.0
    set wire 0.0
    set last ""
    foreach point [get_property $end points] {
        set arrival [get_property $point arrival]
        if {$last ne ""} {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                set cell [expr {$cell + $arrival - $last}]
            } else {
                set wire [expr {$wire + $arrival - $last}]
            }
        }
        set last $arrival
    }
    return [list $cell $wire [get_property $end arrival]]
}

set ends [find_timing_paths -path_delay max -scene $corner -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]

set table [open $out_dir/endpoints.tsv w]
puts $table [join {slack start end launch capture cell wire arrival} \t]
set detailed {}
set worst {}
foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    set slack [get_property $end slack]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    set launch_name [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}]
    set capture_name [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}]
    lassign [path_parts $end] cell wire arrival
    puts $table [join [list [format %.4f $slack] $start_name $end_name $launch_name $capture_name \
        [format %.4f $cell] [format %.4f $wire] [format %.4f $arrival]] \t]
    set key "[lindex [split $start_name /.] 0]>[lindex [split $end_name /.] 0]"
    if {[dict exists $detailed $key] && [dict get $detailed $key] >= 3} {
        continue
    }
    dict incr detailed $key
    lappend worst [list $start_pin $end_pin]
}
close $table
puts "endpoints below $slack_limit ns: [llength $ends]"

# full reports of the worst paths, three for each pair of top-level units
set reports [open $out_dir/paths.rpt w]
foreach pair $worst {
    lassign $pair start_pin end_pin
    with_output_to_variable text [list report_checks -path_delay max -scene $corner \
        -from $start_pin -to $end_pin -format full_clock_expanded -fields {input_pins slew cap fanout} \
        -digits 3]
    puts $reports $text
}
close $reports
puts "stage done timing_study"
