source flow/common.tcl
load_stage 2_scan_swap

# supply nets: cells, and the SRAM array and periphery supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on Metal1, joined straight to TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
dict with topmetal1_strap {
    add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs upright or mirrored: Metal5 straps cross their upright Metal4 supply pins
define_pdn_grid -name sram -macro -orient {R0 MX MY R180} -cells [join $sram_masters |] -grid_over_boundary
dict with sram_strap {
    add_pdn_stripe -grid sram -layer Metal5 -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# SRAMs a quarter turn round: their Metal4 pins lie across, under the core TopMetal1 straps.
# A strap set of their own would overlap those of the core grid and cut the rails off.
define_pdn_grid -name sram_turned -macro -orient {R90 R270 MXR90 MYR90} -cells [join $sram_masters |] -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen

# each supply one connected grid, reaching every macro pin
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 3_pdn
