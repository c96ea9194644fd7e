set floorplan_die {0.0 0.0 2325.12 1549.8}
set floorplan_core {20.16 18.9 2304.96 1530.9}
set floorplan_keepout {1975.12 0.0 2325.12 350.0}
set floorplan_channel {20.16 645.6 2304.96 903.42}
set floorplan_column {1965.28 18.9 1975.12 350.0}
set floorplan_pocket {1965.28 350.0 2304.96 645.6}
set floorplan_regions {central_channel {20.16 645.6 2304.96 903.42} input_channel {239.93 842.94 455.52 1530.9} input_bank_gap {675.29 842.94 725.76 1530.9} output_channel {157.13 18.9 244.32 721.73} pocket {1965.28 350.0 2304.96 645.6} column {1965.28 18.9 1975.12 350.0}}
set floorplan_macros {bank1 {master RM_IHPSG13_1P_2048x64_c2_bm_bist x 1520.16 y 903.42 orient R0 width 784.48 height 626.7} bank0 {master RM_IHPSG13_1P_2048x64_c2_bm_bist x 725.76 y 903.42 orient R0 width 784.48 height 626.7} bank3 {master RM_IHPSG13_1P_2048x64_c2_bm_bist x 1180.8 y 18.9 orient MX width 784.48 height 626.7} bank2 {master RM_IHPSG13_1P_2048x64_c2_bm_bist x 386.4 y 18.9 orient MX width 784.48 height 626.7} fifo_out_lo {master RM_IHPSG13_2P_256x32_c2_bm_bist x 20.16 y 18.9 orient R90 width 136.97 height 702.83} fifo_out_hi {master RM_IHPSG13_2P_256x32_c2_bm_bist x 244.32 y 18.9 orient R270 width 136.97 height 702.83} fifo_in_lo {master RM_IHPSG13_2P_512x32_c2_bm_bist x 20.16 y 842.94 orient R90 width 219.77 height 685.49} fifo_in_hi {master RM_IHPSG13_2P_512x32_c2_bm_bist x 455.52 y 842.94 orient R270 width 219.77 height 685.49}}
set floorplan_pins {tone_out {edge left from 722.73 to 780.84} clk_core {edge left at 782.34} clk_fft {edge left at 785.34} tone_in {edge left from 786.84 to 841.94} north {edge top from 249.93 to 445.52}}
set floorplan_utilization 0.5306
