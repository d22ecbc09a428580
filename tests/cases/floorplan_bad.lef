VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coresite
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
  SITE coresite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.027 0.050 0.045 0.220 ;
    END
  END A
END INVx1_ASAP7_75t_R
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.360 BY 33.600 ;
  PIN rdata_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.048 0.024 0.072 ;
    END
  END rdata_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.048 0.384 8.312 0.480 ;
    END
  END VDD
END fakeregfile_128x64
MACRO ats_slice
  CLASS BLOCK ;
  SIZE 20.000 BY 30.000 ;
  PIN lane_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.000 0.000 1.024 0.200 ;
    END
  END lane_valid
END ats_slice
MACRO ats_arrival
  CLASS BLOCK ;
  SIZE 10.000 BY 30.000 ;
  PIN lane_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.000 0.000 1.024 0.200 ;
    END
  END lane_valid
END ats_arrival
END LIBRARY
