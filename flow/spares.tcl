# root of a clock net, through buffers and inverters
proc clock_root_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return $net
        }
        set inputs {}
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            } elseif {[$iterm isOutputSignal]} {
                incr outputs
            }
        }
        if {[llength $inputs] != 1 || $outputs != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            return $net
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "no root for clock net [$net getName]"
}

# port net, or the output of the port's root gate
proc spare_clock_net {clock} {
    lassign $clock port gated
    set net [port_net $port]
    if {$gated eq ""} {
        return $net
    }
    foreach inst [[block] getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set input [$inst findITerm CLK]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [clock_root_net [$input getNet]] eq $net} {
            return [$output getNet]
        }
    }
    error "no root gate on $port"
}

# Flops of a region are found by name and root clock net, so the two sides of a FIFO fall in
# the regions of their clocks.
proc spare_region_flops {regions} {
    set roots {}
    dict for {region spec} $regions {
        dict set roots $region [spare_clock_net [dict get $spec clock]]
    }
    set found [dict map {region root} $roots { list }]
    set seen {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] || [[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set net [$clock getNet]
        if {![dict exists $seen $net]} {
            dict set seen $net [clock_root_net $net]
        }
        set root [dict get $seen $net]
        dict for {region spec} $regions {
            if {[dict get $roots $region] ne $root} continue
            foreach pattern [dict get $spec units] {
                if {[string match $pattern $name]} {
                    dict lappend found $region $inst
                    break
                }
            }
        }
    }
    return [list $roots $found]
}

proc spare_nearest {points place} {
    lassign $place x y
    set best ""
    set best_gap 0
    foreach point $points {
        set gap [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $point
            set best_gap $gap
        }
    }
    return $best
}

# equal parts, cut across the longer side
proc spare_split {points parts} {
    set count [llength $points]
    if {$parts == 1} {
        set sum_x 0
        set sum_y 0
        foreach point $points {
            lassign $point x y
            incr sum_x $x
            incr sum_y $y
        }
        return [list [spare_nearest $points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $points]
    set first [expr {$parts / 2}]
    set cut [expr {$count * $first / $parts}]
    return [concat [spare_split [lrange $sorted 0 $cut-1] $first] \
        [spare_split [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# distance to the nearest place
proc spare_gaps {points places {none 1e12}} {
    lmap point $points {
        lassign $point x y
        set gap $none
        foreach place $places {
            set gap [expr {min($gap, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}]
        }
        set gap
    }
}

# inside the core and clear of every macro and placement blockage
proc spare_free {place} {
    lassign $place x y
    foreach box $::spare_blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    set core [[block] getCoreArea]
    return [expr {$x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax]}]
}

# Each round moves a site to the middle of the points nearest to it, or onto the point nearest
# that middle where the middle lies on a macro. A group between two bank rows then stands in the
# channel, not on the capture registers of one row, which left the other row a channel's height
# away. Points nearer a fixed site stay with that one.
proc spare_rounds {points fixed_gaps sites rounds} {
    set best ""
    for {set round 0} {$round < $rounds} {incr round} {
        set members [lmap site $sites { list }]
        foreach point $points fixed $fixed_gaps {
            set nearest -1
            set nearest_gap $fixed
            set index 0
            lassign $point x y
            foreach site $sites {
                set gap [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
                if {$gap < $nearest_gap} {
                    set nearest $index
                    set nearest_gap $gap
                }
                incr index
            }
            if {$nearest >= 0} {
                lset members $nearest [linsert [lindex $members $nearest] end $point]
            }
        }

        # minimax middle, in coordinates turned by 45 degrees
        set moved {}
        foreach site $sites group $members {
            if {![llength $group]} {
                lappend moved $site
                continue
            }
            set sums [lmap point $group { expr {[lindex $point 0] + [lindex $point 1]} }]
            set differences [lmap point $group { expr {[lindex $point 0] - [lindex $point 1]} }]
            set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
            set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
            set middle [list [expr {round(($sum + $difference) / 2)}] [expr {round(($sum - $difference) / 2)}]]
            if {![spare_free $middle]} {
                set middle [spare_nearest $points $middle]
            }
            lappend moved $middle
        }
        set sites $moved

        set worst 0.0
        foreach gap [spare_gaps $points $sites] fixed $fixed_gaps {
            set worst [expr {max($worst, min($gap, $fixed))}]
        }
        if {$best eq "" || $worst < [lindex $best 0]} {
            set best [list $worst $sites]
        }
    }
    return $best
}

# Points within the cover radius of groups already on the clock are left to them. The best of
# several starts is kept, because one start often leaves a far corner out.
proc spare_places {points fixed groups cover rounds} {
    set fixed_gaps [spare_gaps $points $fixed]
    set open {}
    foreach point $points gap $fixed_gaps {
        if {$gap > $cover} {
            lappend open $point
        }
    }
    if {[llength $open] < $groups} {
        set open $points
    }
    set open_gaps [spare_gaps $open $fixed]

    # starts: farthest first, equal parts, random
    set starts {}
    set sites {}
    if {![llength $fixed]} {
        set sites [spare_split $open 1]
    }
    while {[llength $sites] < $groups} {
        set far ""
        set far_gap -1
        foreach point $open gap [spare_gaps $open $sites] fixed_gap $open_gaps {
            set gap [expr {min($gap, $fixed_gap)}]
            if {$gap > $far_gap} {
                set far $point
                set far_gap $gap
            }
        }
        lappend sites $far
    }
    lappend starts $sites
    lappend starts [spare_split $open $groups]
    expr {srand(1)}
    for {set start 0} {$start < 4} {incr start} {
        set shuffled [lsort -real -index 1 [lmap point $open { list $point [expr {rand()}] }]]
        lappend starts [lmap pair [lrange $shuffled 0 $groups-1] { lindex $pair 0 }]
    }

    set best ""
    foreach sites $starts {
        lassign [spare_rounds $open $open_gaps $sites $rounds] worst sites
        if {$best eq "" || $worst < [lindex $best 0]} {
            set best [list $worst $sites]
        }
    }
    return [lindex $best 1]
}

# pins spread evenly over the tie cells
proc tie_spare_pins {ties iterms prefix fanout} {
    if {![llength $iterms]} {
        return
    }
    set share [expr {([llength $iterms] + [llength $ties] - 1) / [llength $ties]}]
    if {$share > $fanout} {
        error "$prefix: [llength $iterms] pins on [llength $ties] tie cells is over the fanout of $fanout"
    }
    set index 0
    foreach tie $ties {
        set net [odb::dbNet_create [block] ${prefix}_$index]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach iterm [lrange $iterms [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr index
    }
}

# One group, in a line that the legalizer spreads. Reset pins are tied high and other inputs
# low, and the diode's pin is left open. Flops stay free of dont_touch, because the tree builder
# does not connect a dont_touch flop to its tree.
proc add_spare_group {prefix group clock_net site fanout} {
    set db [ord::get_db]
    set cells {}
    set lows {}
    set highs {}
    set diodes {}
    foreach {kind master_name count} $group {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name for the spare cells"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create [block] $master ${prefix}_${kind}_$index]
            switch $kind {
                tielo { lappend lows $inst }
                tiehi { lappend highs $inst }
                diode { lappend diodes $inst }
                default { lappend cells $inst }
            }
        }
    }

    set low_pins {}
    set high_pins {}
    set flops {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK {
                    $iterm connect $clock_net
                    lappend flops $inst
                }
                RESET_B { lappend high_pins $iterm }
                default { lappend low_pins $iterm }
            }
        }
    }
    tie_spare_pins $lows $low_pins ${prefix}_low $fanout
    tie_spare_pins $highs $high_pins ${prefix}_high $fanout

    set insts [concat $cells $diodes $lows $highs]
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    lassign $site x y
    set x [expr {$x - $width / 2}]
    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {$inst ni $flops} {
            $inst setDoNotTouch 1
        }
    }
    return [llength $insts]
}

# regions in the order of the settings
proc add_spare_cells {regions group fanout} {
    lassign [spare_region_flops $regions] roots found
    set halo [expr {round($::spare_macro_halo * [[block] getDbUnitsPerMicron])}]
    set ::spare_blocked {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::spare_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        lappend ::spare_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set scale [expr {double([[block] getDbUnitsPerMicron])}]
    set placed {}
    set made 0
    dict for {region spec} $regions {
        set clock_net [dict get $roots $region]
        set groups [dict get $spec groups]
        set points [lmap inst [dict get $found $region] { $inst getLocation }]
        if {[llength $points] < $groups} {
            error "spare region $region has [llength $points] flops on [$clock_net getName] for $groups groups"
        }
        set fixed [expr {[dict exists $placed $clock_net] ? [dict get $placed $clock_net] : {}}]
        set sites [spare_places $points $fixed $groups [expr {$::spare_cover * $scale}] 30]
        dict lappend placed $clock_net {*}$sites

        set cells 0
        set index 0
        foreach site $sites {
            incr cells [add_spare_group spare_${region}_$index $group $clock_net $site $fanout]
            incr index
        }
        set reach [tcl::mathfunc::max {*}[spare_gaps $points [dict get $placed $clock_net]]]
        puts [format "spares: %s, %d groups, %d cells, clock %s, %d flops of the region, reach %.0f um" \
            $region $groups $cells [$clock_net getName] [llength $points] [expr {$reach / $scale}]]
        incr made $cells
    }
    return $made
}
