source flow/common.tcl
source $::env(FLOW_OUTLINE)
load_stage $::env(FLOW_STAGE)

set faults {}

# every endpoint constrained
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$}]
if {[llength $lines]} {
    puts $text
    lappend faults "check_setup: [llength $lines] lines"
}

# macros inside the core, apart from each other and from the keep-out, fixed and on the grid
set core [[block] getCoreArea]
set keepout [box_dbu $floorplan_keepout]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [macro_insts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMax] > [lindex $keepout 0] && [$box yMin] < [lindex $keepout 3]} {
        lappend faults "macro $name enters the keep-out"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}

# every supply pin on its net
set open_pins 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_pins} {
    lappend faults "$open_pins supply pins unconnected"
}

foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] placement checks failed"
}
puts "stage done checks"
