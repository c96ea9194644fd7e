# Mean clock latency at the registers of the routed layout at the slow, typical and fast corners,
# on sign-off's parasitics of each corner (CHECK_SPEF_SLOW, CHECK_SPEF_TYP, CHECK_SPEF_FAST), in
# the functional mode. A latency is the mean of a pin's early and late arrival from the clock port,
# through the root gate, as in make clock-tree; SRAM clock pins are reported apart.
source flow/common.tcl
source flow/route_settings.tcl

set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
define_corners slow typ fast
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $results/14_eco.odb
set ::clock_tree_built 1
set ::flow_scan_free 0
read_sdc $sdc_func
source $rc_file

foreach corner {slow typ fast} {
    set name CHECK_SPEF_[string toupper $corner]
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "no parasitics for the $corner corner: set $name to sign-off's SPEF"
    }
    read_spef -corner $corner $::env($name)
    puts "parasitics of $corner: $::env($name)"
}

proc arrival {pin clock scene} {
    set head "($clock ^) r "
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] ($scene)"
    }
    return [expr {($early + $late) / 2}]
}

set report_dir $results/reports
file mkdir $report_dir
set out [open $report_dir/clock_latency.txt w]
puts $out [format "%-9s %-6s %9s %9s %9s %9s" clock corner registers mean srams "sram mean"]
set sram_rows {}
foreach clock {clk_core clk_fft clk_apb} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {$clock in [lmap c [get_property $pin clocks] { get_name $c }]} {
            lappend pins $pin
        }
    }
    foreach scene {slow typ fast} {
        set register_sum 0.0
        set registers 0
        set sram_sum 0.0
        set srams 0
        foreach pin $pins {
            set at [arrival $pin $clock $scene]
            set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
            if {[$master isBlock]} {
                set sram_sum [expr {$sram_sum + $at}]
                incr srams
                dict lappend sram_rows "$clock [get_full_name $pin]" $at
            } else {
                set register_sum [expr {$register_sum + $at}]
                incr registers
            }
        }
        if {!$registers} {
            error "clock $clock reaches no register"
        }
        set sram_mean [format %9s -]
        if {$srams} {
            set sram_mean [format %9.3f [expr {$sram_sum / $srams}]]
        }
        puts $out [format "%-9s %-6s %9d %9.3f %9d %s" $clock $scene $registers [expr {$register_sum / $registers}] \
            $srams $sram_mean]
    }
}
puts $out ""
puts $out [format "%-9s %-40s %7s %7s %7s" clock "sram clock pin" slow typ fast]
dict for {key values} $sram_rows {
    lassign $key clock pin
    puts $out [format "%-9s %-40s %7.3f %7.3f %7.3f" $clock $pin {*}$values]
}
close $out
puts [read [open $report_dir/clock_latency.txt]]
puts "stage done clock_latency"
