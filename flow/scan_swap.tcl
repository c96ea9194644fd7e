# Each flop is replaced by its scan twin under the same name, its pins joined as before and its
# scan enable joined to scan_en. The scan inputs are joined at the stitch.
proc swap_scan_flops {twins} {
    set db [ord::get_db]
    set enable [port_net scan_en]
    set count 0
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} continue
        set twin [$db findMaster [dict get $twins $master]]
        if {$twin eq "NULL"} {
            error "no scan twin [dict get $twins $master] for $master"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        $inst rename "${name}__plain"
        set scan [odb::dbInst_create [block] $twin $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        incr count
    }
    return $count
}
