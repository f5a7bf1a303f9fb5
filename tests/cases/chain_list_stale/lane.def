VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vpu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 5 ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 24000 3780 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) FS ;
    - flop_d sg13g2_sdfrbpq_1 + PLACED ( 24000 7560 ) FS ;
    - hold1 sg13g2_buf_1 + PLACED ( 43200 3780 ) N ;
END COMPONENTS
PINS 5 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - qa ( flop_a Q ) ( hold1 A ) ( flop_c D ) + USE SIGNAL ;
    - qa_hold ( hold1 X ) ( flop_b SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_b Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_c SCD ) + USE SIGNAL ;
    - qc ( flop_c Q ) ( flop_d SCD ) ( flop_a D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_d Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SCE ) ( flop_b SCE ) ( flop_c SCE ) ( flop_d SCE ) + USE SIGNAL ;
END NETS
END DESIGN
