VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coresite
MACRO cell_cluster
  CLASS CORE ;
  SIZE 27.000 BY 27.000 ;
  SITE coresite ;
END cell_cluster
END LIBRARY
