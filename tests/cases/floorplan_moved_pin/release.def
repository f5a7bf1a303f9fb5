VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1902240 514080 ) ;
ROW ROW_1 CoreSite 4800 4800 FS DO 3943 BY 1 STEP 480 0 ;
TRACKS X 0 DO 3963 STEP 480 LAYER Metal2 ;
COMPONENTS 2 ;
    - u_bank0/u_sram/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 162180 442160 ) N ;
    - u_fill_1 sg13g2_fill_1 + PLACED ( 4800 4800 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -140 -300 ) ( 140 300 )
        + FIXED ( 100080 300 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -300 ) ( 140 300 )
        + FIXED ( 120240 300 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 4800 ) ( 1897440 4800 ) ;
END SPECIALNETS
END DESIGN
