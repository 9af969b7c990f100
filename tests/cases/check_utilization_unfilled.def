VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_scheduler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - inverter INVx1_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - fill_0 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 1458 1080 ) N ;
    - fill_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1188 1350 ) FS ;
END COMPONENTS
END DESIGN
