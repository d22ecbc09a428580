VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ats_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 coresite 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 1080 38610 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_macro fakeregfile_128x64 + FIXED ( 1080 4000 ) N ;
    - u_inverter0 INVx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - u_inverter1 INVx1_ASAP7_75t_R + PLACED ( 30024 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - lane_valid + NET lane_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 5000 100 ) N ;
    - ctrl[0] + NET ctrl[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 6000 100 ) N ;
    - rel_desc[0] + NET rel_desc[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -100 ) ( 16 100 )
        + PLACED ( 7000 100 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 30000 1080 ) ( 34320 3780 ) ;
END BLOCKAGES
END DESIGN
