VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 560000 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 4980 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 11340 FS DO 4980 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_bank0 RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 400000 480000 ) N ;
    - u_bank1 RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1200000 480000 ) N ;
    - u_bank2 RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 400000 7560 ) N ;
    - u_bank3 RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1200000 7560 ) FS ;
    - u_head RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1200000 200000 ) N ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 500000 30000 ) N ;
END COMPONENTS
PINS 4 ;
    - st_valid + NET st_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 300000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal1 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 200000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 100000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 110000 ) N ;
END PINS
NETS 4 ;
    - st_valid ( PIN st_valid ) ;
    - clk ( PIN clk ) ( u_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
