VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;
COMPONENTS 5 ;
    - spare_c00_0 sg13g2_inv_1 + FIXED ( 10080 15120 ) N ;
    - spare_c00_1 sg13g2_nand2_1 + FIXED ( 11520 15120 ) N ;
    - spare_c00_2 sg13g2_sdfrbpq_1 + FIXED ( 10080 18900 ) FS ;
    - spare_c00_tie0 sg13g2_tielo + FIXED ( 13440 15120 ) N ;
    - u_alu/_123_ sg13g2_nand2_1 + PLACED ( 20160 15120 ) N ;
END COMPONENTS
END DESIGN
