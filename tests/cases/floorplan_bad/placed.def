VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gowanda_rfc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2318880 1546020 ) ;
COMPONENTS 13 ;
    - u_bank1.u_sram RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 1513920 899640 ) FS ;
    - u_bank0.u_sram RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 729120 899640 ) N ;
    - u_bank3.u_sram RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 1174560 18900 ) FS ;
    - u_bank2.u_sram RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 389760 18900 ) FS ;
    - u_fifo_out_lo.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20160 18900 ) W ;
    - u_fifo_out_hi.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 247680 18900 ) E ;
    - u_fifo_in_lo.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 20160 839160 ) W ;
    - u_fifo_in_hi.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 458880 839160 ) W ;
    - u_engine.stray sg13g2_inv_1 + PLACED ( 2068880 100000 ) N ;
    - u_engine.corner sg13g2_inv_1 + PLACED ( 1960000 200000 ) N ;
    - u_engine.flop_a sg13g2_sdfrbpq_1 + PLACED ( 500000 700000 ) N ;
    - u_engine.flop_b sg13g2_sdfrbpq_1 + PLACED ( 510000 700000 ) N ;
    - u_engine.flop_c sg13g2_sdfrbpq_1 + PLACED ( 520000 700000 ) N ;
END COMPONENTS
PINS 3 ;
    - tone_in_valid + NET tone_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 360 1165500 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2318520 800000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 666720 1545660 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 2018880 0 ) ( * 1546020 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 500000 ) ( 2318880 * )
      NEW Metal5 2200 + SHAPE STRIPE ( 0 600000 ) ( 1000000 * ) ;
END SPECIALNETS
END DESIGN
