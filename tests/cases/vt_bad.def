VERSION 5.8 ;
DESIGN ats_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_buffer BUFx2_ASAP7_75t_SL + PLACED ( 2080 1080 ) N ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 3080 1080 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 4080 1080 ) N ;
END COMPONENTS
END DESIGN
