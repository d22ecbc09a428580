VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ats_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 136944 185000 ) ;
ROW ROW_0 coresite 2160 2160 N DO 2456 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 2160 182520 FS DO 2456 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_cluster0 cell_cluster + PLACED ( 5400 5400 ) N ;
    - u_cluster1 cell_cluster + PLACED ( 32400 5400 ) N ;
    - u_cluster2 cell_cluster + PLACED ( 59400 5400 ) N ;
    - u_cluster3 cell_cluster + PLACED ( 86400 5400 ) N ;
    - u_cluster4 cell_cluster + PLACED ( 5400 39400 ) N ;
    - u_cluster5 cell_cluster + PLACED ( 32400 39400 ) N ;
    - u_cluster6 cell_cluster + PLACED ( 59400 39400 ) N ;
    - u_cluster7 cell_cluster + PLACED ( 86400 39400 ) N ;
    - u_cluster8 cell_cluster + PLACED ( 5400 73400 ) N ;
    - u_cluster9 cell_cluster + PLACED ( 32400 73400 ) N ;
    - u_cluster10 cell_cluster + PLACED ( 59400 73400 ) N ;
    - u_cluster11 cell_cluster + PLACED ( 86400 73400 ) N ;
    - u_cluster12 cell_cluster + PLACED ( 5400 107400 ) N ;
    - u_cluster13 cell_cluster + PLACED ( 32400 107400 ) N ;
    - u_cluster14 cell_cluster + PLACED ( 59400 107400 ) N ;
    - u_cluster15 cell_cluster + PLACED ( 86400 107400 ) N ;
    - u_cluster16 cell_cluster + PLACED ( 5400 141400 ) N ;
    - u_cluster17 cell_cluster + PLACED ( 32400 141400 ) N ;
    - u_cluster18 cell_cluster + PLACED ( 59400 141400 ) N ;
    - u_cluster19 cell_cluster + PLACED ( 86400 141400 ) N ;
END COMPONENTS
END DESIGN
