source flow/settings.tcl
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
gui::set_display_controls "Nets/Ground" visible [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
set signals [expr {[info exists ::env(PICTURE_SIGNALS)] && $::env(PICTURE_SIGNALS)}]
gui::set_display_controls "Nets/Signal" visible $signals
gui::set_display_controls "Nets/Clock" visible $signals
save_image -resolution 2 $::env(PICTURE_PNG)
