# views of the fast corner; the SRAMs have theirs at -55 C only
set fast_libs [list [kit_view lib sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_stdcell]]
foreach master $sram_masters {
    lappend fast_libs [kit_view lib ${master}_fast_1p32V_m55C.lib sg13g2_sram]
}

# views of the typical corner
set typ_libs [list [kit_view lib sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_stdcell]]
foreach master $sram_masters {
    lappend typ_libs [kit_view lib ${master}_typ_1p20V_25C.lib sg13g2_sram]
}

# clock tree
set clock_gate_master sg13g2_slgcp_1
set trunk_master sg13g2_buf_16
set apb_root_master sg13g2_buf_8
set tap_master sg13g2_buf_8
set macro_tap_master sg13g2_buf_8
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_cluster_size 8
set tree_max_skew 0.2
set trunk_levels 3
set macro_clock_lead 0.25
set bank_clock_lead 0.35
set capture_clock_lag 0.1
set gate_group_min 12
set gate_group_span 300
set gate_feed_fanout 6
set balance_rounds 8
set balance_tolerance 0.1
set pad_steps {0.25 sg13g2_buf_2 0.4 sg13g2_dlygate4sd1_1 0.6 sg13g2_dlygate4sd2_1}
set pad_masters {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# timing repair behind the tree
set hold_margin 0.085
set sram_hold_margin 0.1
set route_electrical_margin 25
set setup_margin 0.3
# hold repair on the detailed routes, with sign-off's extraction: the +0.050 ns that release 1.3
# aims at, and 0.02 ns for what the flow's timing and sign-off's may still differ by
set post_route_hold_margin 0.07
set post_route_hold_uncertainty 0.05
# slew and capacitance on the same extraction, within 10% of each limit
set post_route_electrical_margin 10
# via resistances of the process specification (Contact & Via Resistances), which the technology
# LEF leaves out: sign-off extracts with them
set via_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# routing
set detail_layers {Metal1 Metal5}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
