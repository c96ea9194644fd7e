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

# a tie cell has a signal output and no signal input
proc is_tie {master} {
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            return 0
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$outputs > 0}]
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
        if {[$other isOutputSignal] && [is_tie [[$other getInst] getMaster]]} {
            return 0
        }
    }
    return 1
}

# Flops whose functional input cone holds only flops with a reset, input ports and tie cells, as
# a dict of their names. Unknown values start at the outputs of SRAMs and of sequential cells
# without a reset and are followed forward through combinational cells to the D pins of flops.
# The scan data and enable pins are not followed.
proc known_after_reset {} {
    set pending {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![has_reset $inst])} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
        }
    }

    set unknown {}
    set seen {}
    for {set head 0} {$head < [llength $pending]} {incr head} {
        set net [lindex $pending $head]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set unknown [$inst getName] 1
                }
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }

    set known {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [has_reset $inst] && ![dict exists $unknown [$inst getName]]} {
            dict set known [$inst getName] 1
        }
    }
    return $known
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

# a flop that drives a reset pin would put scan_out on a reset tree
proc drives_reset {inst} {
    set iterm [$inst findITerm Q]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] in {RESET_B SET_B}} {
            return 1
        }
    }
    return 0
}

proc chain_end {ordered position known paths} {
    set inst [lindex $ordered $position]
    set name [$inst getName]
    return [expr {[dict exists $known $name] && ![is_synchronizer $name $paths] && ![drives_reset $inst]}]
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

    set known [known_after_reset]
    puts "scan: [dict size $known] flops known once the resets have acted"

    set enable [port_net scan_en]
    set band [microns 40]
    set index 0
    set record {}
    foreach domain [lsort [dict keys $domains]] {
        set ordered [place_order [dict get $domains $domain] $band]
        set share [dict get $shares $domain]
        set total [llength $ordered]
        set lengths {}
        for {set part 0} {$part < $share} {incr part} {
            lappend lengths [expr {$total / $share + ($part < $total % $share ? 1 : 0)}]
        }

        # End each chain on a flop that is known once the resets have acted and is no
        # synchronizer stage, so that scan_out is known after reset in the functional mode. A
        # chain without one takes the nearest one of a neighbouring chain in exchange for its
        # last flop, so the lengths stay balanced.
        set ends {}
        set start 0
        foreach length $lengths {
            set last [expr {$start + $length - 1}]
            set pick -1
            for {set position $last} {$position >= $start} {incr position -1} {
                if {[chain_end $ordered $position $known $paths]} {
                    set pick $position
                    break
                }
            }
            if {$pick >= 0} {
                set tail [lindex $ordered $pick]
                set ordered [linsert [lreplace $ordered $pick $pick] $last $tail]
            } else {
                for {set distance 1} {$pick < 0 && $distance < $total} {incr distance} {
                    foreach position [list [expr {$last + $distance}] [expr {$start - $distance}]] {
                        if {$position >= 0 && $position < $total && $position ni $ends
                                && [chain_end $ordered $position $known $paths]} {
                            set pick $position
                            break
                        }
                    }
                }
                if {$pick < 0} {
                    error "$domain has no flop outside the synchronizers that is known after reset for\
                        the end of chain [expr {$index + [llength $ends]}]"
                }
                set tail [lindex $ordered $pick]
                lset ordered $pick [lindex $ordered $last]
                lset ordered $last $tail
            }
            lappend ends $last
            incr start $length
        }

        set start 0
        foreach length $lengths {
            set chain [lrange $ordered $start [expr {$start + $length - 1}]]
            incr start $length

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
                        if {[is_tie [$inst getMaster]]} {
                            odb::dbInst_destroy $inst
                        }
                    }
                }
            }
            $bterm connect $previous

            dict set record $index [dict create domain $domain length [llength $chain] \
                scan_in "scan_in\[$index\]" scan_out "scan_out\[$index\]" \
                flops [lmap inst $chain { $inst getName }]]
            puts "scan chain $index: $domain, [llength $chain] flops, ends on [[lindex $chain end] getName]"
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
