VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ats_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 40000 ) ;
ROW ROW_0 coresite 1080 1080 N DO 2550 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 1080 38610 N DO 2550 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_slice0 ats_slice + FIXED ( 2000 5000 ) N ;
    - u_slice1 ats_slice + FIXED ( 30000 5000 ) N ;
    - u_slice2 ats_slice + FIXED ( 70000 5000 ) N ;
    - u_arrival ats_arrival + FIXED ( 92000 5000 ) N ;
    - u_slice3 ats_slice + FIXED ( 104000 5000 ) N ;
END COMPONENTS
PINS 1 ;
    - tod[0] + NET tod[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 70000 100 ) N ;
END PINS
NETS 1 ;
    - tod[0] ( PIN tod[0] ) + USE SIGNAL
      + ROUTED M8 ( 70000 100 ) ( 70000 3000 ) ;
END NETS
END DESIGN
