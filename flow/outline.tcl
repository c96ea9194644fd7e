set floorplan_die {0.0 0.0 2317.92 1546.02}
set floorplan_core {20.16 18.9 2297.76 1527.12}
set floorplan_keepout {1967.92 0.0 2317.92 350.0}
set floorplan_channel {20.16 645.6 2297.76 899.64}
set floorplan_column {1958.08 18.9 1967.92 350.0}
set floorplan_pocket {1958.08 350.0 2297.76 645.6}
set floorplan_regions {central_channel {20.16 645.6 2297.76 899.64} input_channel {239.93 839.16 448.32 1527.12} input_bank_gap {668.09 839.16 718.56 1527.12} output_channel {157.13 18.9 237.12 721.73} pocket {1958.08 350.0 2297.76 645.6} column {1958.08 18.9 1967.92 350.0}}
set floorplan_macros {bank1 {master RM_IHPSG13_1P_2048x64_c2_bm_bist x 1512.96 y 899.64 orient R0 width 784.48 height 626.7} bank0 {master RM_IHPSG13_1P_2048x64_c2_bm_bist x 718.56 y 899.64 orient R0 width 784.48 height 626.7} bank3 {master RM_IHPSG13_1P_2048x64_c2_bm_bist x 1173.6 y 18.9 orient MX width 784.48 height 626.7} bank2 {master RM_IHPSG13_1P_2048x64_c2_bm_bist x 379.2 y 18.9 orient MX width 784.48 height 626.7} fifo_out_lo {master RM_IHPSG13_2P_256x32_c2_bm_bist x 20.16 y 18.9 orient R90 width 136.97 height 702.83} fifo_out_hi {master RM_IHPSG13_2P_256x32_c2_bm_bist x 237.12 y 18.9 orient R270 width 136.97 height 702.83} fifo_in_lo {master RM_IHPSG13_2P_512x32_c2_bm_bist x 20.16 y 839.16 orient R90 width 219.77 height 685.49} fifo_in_hi {master RM_IHPSG13_2P_512x32_c2_bm_bist x 448.32 y 839.16 orient R270 width 219.77 height 685.49}}
set floorplan_pins {tone_out {edge left from 722.73 to 778.94} clk_core {edge left at 780.44} clk_fft {edge left at 783.44} tone_in {edge left from 784.94 to 838.16} north {edge top from 249.93 to 438.32}}
set floorplan_utilization 0.529
