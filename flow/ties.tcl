# Splits every tie net into small nets by place: the loads in each square of the given span, at
# most the given fanout of them, get a tie cell of their own at their centre.
proc group_ties {ports span fanout} {
    set step [microns $span]
    set made 0
    foreach port $ports {
        lassign [split $port /] cell_name pin_name
        set master [[ord::get_db] findMaster $cell_name]
        set ties {}
        foreach inst [[block] getInsts] {
            if {[$inst getMaster] eq $master} {
                lappend ties $inst
            }
        }
        foreach tie $ties {
            set net [[$tie findITerm $pin_name] getNet]
            if {$net eq "NULL"} continue

            # loads by square
            set squares {}
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $tie} continue
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                dict lappend squares [list [expr {$x / $step}] [expr {$y / $step}]] [list $iterm $x $y]
            }

            # one tie cell for each group, at the centre of its loads
            foreach key [lsort [dict keys $squares]] {
                set loads [dict get $squares $key]
                for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
                    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
                    incr made
                    set name tie_$made
                    set cell [odb::dbInst_create [block] $master $name]
                    set group_net [odb::dbNet_create [block] $name]
                    [$cell findITerm $pin_name] connect $group_net
                    set sum_x 0
                    set sum_y 0
                    foreach load $group {
                        lassign $load iterm x y
                        $iterm disconnect
                        $iterm connect $group_net
                        incr sum_x $x
                        incr sum_y $y
                    }
                    $group_net setDoNotTouch 1
                    set count [llength $group]
                    $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                    $cell setPlacementStatus PLACED
                }
            }

            # the first tie cell stays only for ports that it drives
            if {[llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
            }
        }
    }
    return $made
}

proc tie_nets {ports} {
    set nets {}
    foreach port $ports {
        lassign [split $port /] cell_name pin_name
        foreach cell [get_cells -quiet -filter "ref_name == $cell_name" *] {
            lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/$pin_name]]
        }
    }
    return $nets
}
