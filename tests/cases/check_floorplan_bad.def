VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_scheduler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 102160 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - update.g_bank\[0\].deficit_bank.macro fakeregfile_64x64 + FIXED ( 20000 10000 ) N ;
    - update.g_bank\[0\].head_bank.macro fakeregfile_64x64 + FIXED ( 20000 40000 ) FN ;
    - update.g_bank\[1\].deficit_bank.macro fakeregfile_64x64 + FIXED ( 40000 10000 ) FN ;
    - update.g_bank\[1\].head_bank.macro fakeregfile_64x64 + FIXED ( 40000 40000 ) FN ;
    - update.g_bank\[2\].deficit_bank.macro fakeregfile_64x64 + FIXED ( 60000 10000 ) FN ;
    - update.g_bank\[2\].head_bank.macro fakeregfile_64x64 + FIXED ( 60000 40000 ) FN ;
    - update.g_bank\[3\].deficit_bank.macro fakeregfile_64x64 + FIXED ( 80000 40000 ) FN ;
    - update.g_bank\[3\].head_bank.macro fakeregfile_64x64 + FIXED ( 80000 10000 ) FN ;
    - bitmap.eligibility.macro fakeregfile_64x64 + FIXED ( 10000 70000 ) FN ;
    - core_reset_sync.first_stage SDFHx1_ASAP7_75t_L + PLACED ( 29000 20000 ) N ;
    - cmd_buffer BUFx4_ASAP7_75t_L + PLACED ( 90000 90000 ) N ;
END COMPONENTS
PINS 4 ;
    - cmd_valid + NET cmd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 0 50000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -24 ) ( 12 24 )
        + PLACED ( 52000 104320 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -24 ) ( 12 24 )
        + PLACED ( 30000 104320 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -24 ) ( 12 24 )
        + PLACED ( 31000 104320 ) N ;
END PINS
NETS 4 ;
    - cmd_valid ( PIN cmd_valid ) ( cmd_buffer Y ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( core_reset_sync.first_stage CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_reset_sync.first_stage SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( core_reset_sync.first_stage QN ) + USE SIGNAL ;
END NETS
END DESIGN
