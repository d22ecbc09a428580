VERSION 5.8 ;
DESIGN spare_bad ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - spare_g0_0_NAND2x1 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - spare_g0_1_MUX2x1 MUX2x1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - spare_g0_tie0 TIELOx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_g0_tie0_net ( spare_g0_tie0 L ) ( spare_g0_0_NAND2x1 A ) ( spare_g0_0_NAND2x1 B )
      ( spare_g0_1_MUX2x1 A ) + USE SIGNAL ;
END NETS
END DESIGN
