source flow/common.tcl
source $::env(FLOW_OUTLINE)

read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_constraints
set_dont_use $dont_use_cells

# outline
initialize_floorplan -die_area $floorplan_die -core_area $floorplan_core -site $site

# tracks on the cells' grid
foreach layer $track_layers {
    make_tracks $layer -x_pitch [lindex $track_pitch 0] -y_pitch [lindex $track_pitch 1] -x_offset 0 -y_offset 0
}
lassign $top_tracks layer offset pitch
make_tracks $layer -x_pitch $pitch -y_pitch $pitch -x_offset $offset -y_offset $offset

# macros, found by master and named by the unit that holds them
set placed {}
foreach inst [macro_insts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set role ""
    foreach candidate [dict keys $floorplan_macros] {
        if {[regexp "(^|\[./\])u_${candidate}(\[./\]|$)" $name]} {
            set role $candidate
        }
    }
    if {$role eq ""} {
        error "macro $name ($master) has no place in the floorplan"
    }
    set slot [dict get $floorplan_macros $role]
    if {[dict get $slot master] ne $master} {
        error "macro $name is $master, the floorplan puts [dict get $slot master] at $role"
    }
    if {$role in $placed} {
        error "two macros claim the place of $role"
    }
    lappend placed $role
    place_macro -macro_name $name -location [list [dict get $slot x] [dict get $slot y]] \
        -orientation [dict get $slot orient] -exact
    $inst setPlacementStatus FIRM
    puts "macro $role: $name $master at [dict get $slot x] [dict get $slot y] [dict get $slot orient]"
}
if {[llength $placed] != [dict size $floorplan_macros]} {
    error "placed [llength $placed] of [dict size $floorplan_macros] macros"
}

# PLL keep-out at the south-east corner: no cell, wire, grid or pin
create_blockage -region $floorplan_keepout
foreach name $obstruction_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create [block] $layer {*}[box_dbu $floorplan_keepout]
}

# The column between the south row and the keep-out is a dead end whose only way out is
# north past the keep-out corner, so it takes no cells.
create_blockage -region $floorplan_column

# The pocket above the keep-out holds cells since release 1.3, whose registers for the 100 MHz
# grade no longer fit the rest of the free area at a routable density.

# gaps between neighbouring macros take no cells
set boxes [lmap inst [macro_insts] { $inst getBBox }]
foreach first $boxes {
    foreach second $boxes {
        if {$first eq $second} continue
        set x1 [$first xMax]
        set x2 [$second xMin]
        set low [expr {max([$first yMin], [$second yMin])}]
        set high [expr {min([$first yMax], [$second yMax])}]
        if {$x2 > $x1 && $x2 - $x1 < [microns $macro_gap_blockage] && $high > $low} {
            set scale [[block] getDbUnitsPerMicron]
            create_blockage -region [list [expr {double($x1) / $scale}] [expr {double($low) / $scale}] \
                [expr {double($x2) / $scale}] [expr {double($high) / $scale}]]
        }
    }
}

# rows stop at the macro halos and at the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set keepout [box_dbu $floorplan_keepout]
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] > [lindex $keepout 0] && [$box yMin] < [lindex $keepout 3]} {
        set site_width [[$row getSite] getWidth]
        set origin [$row getOrigin]
        set count [expr {([lindex $keepout 0] - [lindex $origin 0]) / $site_width}]
        set name [$row getName]
        set site_master [$row getSite]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$count > 0} {
            odb::dbRow_create [block] $name $site_master {*}$origin $orient HORIZONTAL $count $site_width
        }
    }
}

# pins: signals on the west and north edges only, where release 1.1 has them, since the chip's
# floorplan holds the block's pins as released (flow/release_pins.tcl, made from the routed DEF
# of release 1.1 by flow/pins_from_def.py)
source flow/release_pins.tcl

save_stage 1_floorplan
