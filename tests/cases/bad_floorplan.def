VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN anteater ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1200000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2484 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 1188000 FS DO 2484 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_hist_ram\[0\].u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 400000 500000 ) E ;
    - u_stray_q sg13g2_dfrbpq_1 + PLACED ( 401000 480000 ) N ;
END COMPONENTS
PINS 2 ;
    - la_tdata[0] + NET la_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1199900 600000 ) N ;
    - fso_data[0] + NET fso_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 100000 1199900 ) N ;
END PINS
NETS 2 ;
    - la_tdata[0] ( PIN la_tdata[0] ) ( u_stray_q D ) + USE SIGNAL ;
    - fso_data[0] ( PIN fso_data[0] ) ( u_stray_q Q ) + USE SIGNAL ;
END NETS
END DESIGN
