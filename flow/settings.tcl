# kit: the flow platform's views where it has them, as sign-off reads them, else the PDK's
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc kit_view {kind name pdk_folder} {
    set platform $::platform_dir/$kind/$name
    if {[file exists $platform]} {
        return $platform
    }
    return $::kit_dir/$pdk_folder/$kind/$name
}
set tech_lef [kit_view lef sg13g2_tech.lef sg13g2_stdcell]
set stdcell_lef [kit_view lef sg13g2_stdcell.lef sg13g2_stdcell]
set sram_masters {
    RM_IHPSG13_1P_2048x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set sram_lefs [lmap master $sram_masters { kit_view lef $master.lef sg13g2_sram }]
set slow_libs [list [kit_view lib sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell]]
foreach master $sram_masters {
    lappend slow_libs [kit_view lib ${master}_slow_1p08V_125C.lib sg13g2_sram]
}
set rc_file $platform_dir/setRC.tcl
set site CoreSite
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# constraints
set sdc_func [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set sdc_shift constraints/shift.sdc
# The layout is built for the 100 MHz grade of clk_core and signed off at both grades. A check
# that sets CORE_PERIOD itself times the other.
set layout_core_period 10.0
# flow limit of the FIFO SRAM outputs (pF), under the Liberty's 0.064 by the spread between the
# flow's estimate and sign-off's extraction
set fifo_output_cap 0.045
if {![info exists ::env(CORE_PERIOD)]} {
    set ::env(CORE_PERIOD) $layout_core_period
}

# floorplan
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}
set top_tracks {TopMetal1 1.46 2.28}
set macro_halo 5.0
set macro_gap_blockage 30.0
set pin_layers_horizontal {Metal3 Metal5}
set pin_layer_vertical Metal2
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# power grid
set supply_layers {Metal1 Metal5 TopMetal1}
set rail_width 0.44
set topmetal1_strap {width 6.0 pitch 75.6 offset 13.6}
set sram_strap {width 2.2 pitch 20.16 offset 5.04}

# placement
set place_density 0.62
set place_padding 1
set tie_ports {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}
set tie_span 30.0
set root_clock_ports {clk_core clk_fft}
set root_gate_offset 4.8
set tie_fanout 8
set revision_ties u_regs.u_revision.*
set revision_bits 8

# spare cells: each group's cells by kind, and each region's groups, clock and units
set spare_group {
    inv sg13g2_inv_2 2
    nand sg13g2_nand2_2 2
    nor sg13g2_nor2_2 2
    mux sg13g2_mux2_2 1
    xor sg13g2_xor2_1 1
    flop sg13g2_dfrbp_1 2
    tielo sg13g2_tielo 3
    tiehi sg13g2_tiehi 1
    diode sg13g2_antennanp 1
}
set spare_regions {
    engine {groups 10 clock {clk_core gated} units {u_engine.*}}
    bank {groups 8 clock {clk_core gated} units {u_bank* u_sequencer.*}}
    input {groups 4 clock {clk_fft gated} units {u_input.* u_fifo_in.*}}
    fifo_in {groups 2 clock {clk_core gated} units {u_fifo_in.*}}
    output {groups 4 clock {clk_fft gated} units {u_output.* u_fifo_out.*}}
    fifo_out {groups 2 clock {clk_core gated} units {u_fifo_out.*}}
    registers {groups 5 clock clk_apb units {u_regs.*}}
    clkrst_core {groups 4 clock clk_core units {u_clkrst.*}}
    clkrst_fft {groups 5 clock clk_fft units {u_clkrst.*}}
    clkrst_apb {groups 2 clock clk_apb units {u_clkrst.*}}
}
set spare_cover 175.0
set spare_reach 250.0
set spare_macro_halo 10.0

# scan
set scan_chains 8
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set synchronizer_modules {rfc_sync rfc_reset_sync}

# routing
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
