# the clock port behind a clock pin, through clock gates and buffers, so that a gated clock
# counts with its root
proc clock_root {iterm} {
    set seen 0
    while {$seen < 64} {
        incr seen
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc is_synchronizer {name paths} {
    set plain [string map {\\ ""} $name]
    foreach path $paths {
        if {[string first "$path/" $plain] == 0} {
            return 1
        }
    }
    return 0
}

# a flop whose reset pin is held by a tie cell has no reset, so its value after reset is unknown
proc has_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL"} {
        return 0
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# chains for each domain in proportion to its flops, at least one each
proc share_chains {counts total} {
    set flops [tcl::mathop::+ {*}[dict values $counts]]
    set shares {}
    set given 0
    dict for {domain count} $counts {
        set share [expr {max(1, int(floor(double($count) * $total / $flops)))}]
        dict set shares $domain $share
        incr given $share
    }
    while {$given < $total} {
        set best ""
        set best_load 0
        dict for {domain count} $counts {
            set load [expr {double($count) / [dict get $shares $domain]}]
            if {$load > $best_load} {
                set best $domain
                set best_load $load
            }
        }
        dict incr shares $best
        incr given
    }
    while {$given > $total} {
        set best ""
        set best_load 1e30
        dict for {domain count} $counts {
            set share [dict get $shares $domain]
            if {$share < 2} continue
            set load [expr {double($count) / ($share - 1)}]
            if {$load < $best_load} {
                set best $domain
                set best_load $load
            }
        }
        dict incr shares $best -1
        incr given -1
    }
    return $shares
}

# serpentine order over bands of the die
proc place_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set sorted [lsort -index 2 $keyed]
    set sorted [lsort -integer -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    return [lmap item $sorted { lindex $item 3 }]
}

# Chains are stitched by place, each inside one clock domain and of balanced length there.
proc stitch_chains {chain_count twins synchronizer_file chain_file} {
    set scan_masters [dict values $twins]
    set paths {}
    set file [open $synchronizer_file]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] ne ""} {
            lappend paths [string trim $line]
        }
    }
    close $file

    # flops by domain
    set domains {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq ""} {
            error "scan flop [$inst getName] has no clock port behind it"
        }
        dict lappend domains $root $inst
    }
    set counts {}
    foreach domain [lsort [dict keys $domains]] {
        dict set counts $domain [llength [dict get $domains $domain]]
    }
    set shares [share_chains $counts $chain_count]

    set enable [port_net scan_en]
    set band [microns 40]
    set index 0
    set record {}
    foreach domain [lsort [dict keys $domains]] {
        set ordered [place_order [dict get $domains $domain] $band]
        set share [dict get $shares $domain]
        set total [llength $ordered]
        set start 0
        for {set part 0} {$part < $share} {incr part} {
            set length [expr {$total / $share + ($part < $total % $share ? 1 : 0)}]
            set chain [lrange $ordered $start [expr {$start + $length - 1}]]
            incr start $length

            # End each chain on a flop that has a reset and is no synchronizer stage, so that
            # scan_out is known after reset in the functional mode.
            set last [expr {[llength $chain] - 1}]
            for {set pick $last} {$pick >= 0} {incr pick -1} {
                set inst [lindex $chain $pick]
                if {![is_synchronizer [$inst getName] $paths] && [has_reset $inst]} break
            }
            if {$pick < 0} {
                error "chain $index of $domain holds no flop with a reset outside the synchronizers"
            }
            if {$pick != $last} {
                set tail [lindex $chain $pick]
                set chain [linsert [lreplace $chain $pick $pick] end $tail]
            }

            set previous [port_net "scan_in\[$index\]"]
            foreach inst $chain {
                [$inst findITerm SCD] connect $previous
                [$inst findITerm SCE] connect $enable
                set previous [output_net $inst]
            }

            # scan_out is tied low in the RTL: move the port onto the last flop's output
            set bterm [[block] findBTerm "scan_out\[$index\]"]
            set old [$bterm getNet]
            $bterm disconnect
            if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
                set drivers {}
                set loads 0
                foreach iterm [$old getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend drivers [$iterm getInst]
                    } else {
                        incr loads
                    }
                }
                if {$loads == 0} {
                    odb::dbNet_destroy $old
                    foreach inst $drivers {
                        if {[string match *tie* [[$inst getMaster] getName]]} {
                            odb::dbInst_destroy $inst
                        }
                    }
                }
            }
            $bterm connect $previous

            dict set record $index [dict create domain $domain length [llength $chain] \
                scan_in "scan_in\[$index\]" scan_out "scan_out\[$index\]" \
                flops [lmap inst $chain { $inst getName }]]
            puts "scan chain $index: $domain, [llength $chain] flops"
            incr index
        }
    }

    set out [open $chain_file w]
    puts $out "\{"
    set first 1
    dict for {index chain} $record {
        if {!$first} {
            puts $out ","
        }
        set first 0
        set names [join [lmap name [dict get $chain flops] { string cat "\"" [string map {\\ \\\\ \" \\\"} $name] "\"" }] ",\n      "]
        puts -nonewline $out "  \"$index\": \{\"domain\": \"[dict get $chain domain]\", \"length\": [dict get $chain length], "
        puts -nonewline $out "\"scan_in\": \"[dict get $chain scan_in]\", \"scan_out\": \"[dict get $chain scan_out]\",\n    \"flops\": \[\n      $names\]\}"
    }
    puts $out "\n\}"
    close $out
}
