# clock tree balance at the roots of the trees below the trunk, shared by the clock tree stage and
# the global route stage
set balance_parasitics -placement

proc to_microns {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc is_tree_cell {inst} {
    return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives nothing"
}

proc root_input {root} {
    set master [[[block] findInst $root] getMaster]
    return $root/[expr {[$master getName] eq $::clock_gate_master ? "CLK" : "A"}]
}

proc tree_latency {root clock} {
    set head "($clock ^) r "
    set latest 0.0
    foreach name [tree_sinks [output_net [[block] findInst $root]]] {
        with_output_to_variable text [list report_arrival -scene $::balance_corner -digits 6 [get_pins $name]]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            set latest [expr {max($latest, ($early + $late) / 2)}]
        }
    }
    return $latest
}

proc balance_roots {clock registers macros floor {captures {}}} {
    for {set round 0} {$round < $::balance_rounds} {incr round} {
        estimate_parasitics $::balance_parasitics
        set latency {}
        foreach root [concat $registers $macros $captures] {
            dict set latency $root [tree_latency $root $clock]
        }
        set target [tcl::mathfunc::max $floor {*}[lmap root $registers { dict get $latency $root }]]
        set earliest [tcl::mathfunc::min {*}[lmap root $registers { dict get $latency $root }]]
        puts [format "balance %s round %d: register roots from %.3f to %.3f ns" $clock $round $earliest $target]
        set added 0
        foreach root [concat $registers $macros $captures] {
            set aim $target
            if {$root in $macros && [string match *_u_bank* $root]} {
                set aim [expr {$target - $::bank_clock_lead}]
            } elseif {$root in $macros} {
                set aim [expr {$target - $::macro_clock_lead}]
            } elseif {$root in $captures} {
                set aim [expr {$target + $::capture_clock_lag}]
            }
            set short [expr {$aim - [dict get $latency $root]}]
            if {$short < $::balance_tolerance} continue
            set master [lindex $::pad_masters end]
            foreach {limit candidate} $::pad_steps {
                if {$short < $limit} {
                    set master $candidate
                    break
                }
            }
            lassign [[[block] findInst $root] getLocation] x y
            # a gate's name holds escaped brackets, which the parasitics' name map cannot take
            set label [regsub -all {[^A-Za-z0-9_]+} $root _]
            insert_buffer -buffer_cell $master -load_pins [get_pins [root_input $root]] \
                -location [list [to_microns $x] [to_microns $y]] -buffer_name ${label}_pad -net_name ${label}_padded
            incr added
        }
        puts [format "balance %s round %d: target %.3f ns, %d pad cells" $clock $round $target $added]
        if {!$added} break
    }
    return $target
}
