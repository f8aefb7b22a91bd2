VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO svm_slice
  FOREIGN svm_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 0.800 BY 0.600 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.388 0 0.412 0.084 ;
    END
  END clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.288 0.084 0.312 ;
    END
  END in_valid
  PIN rd_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.716 0.288 0.800 0.312 ;
    END
  END rd_req_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0.200 0.100 0.400 0.500 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 0.800 0.600 ;
    LAYER M2 ;
     RECT  0 0 0.800 0.600 ;
    LAYER M4 ;
     RECT  0 0 0.800 0.600 ;
    LAYER M5 ;
     RECT  0 0 0.400 0.600 ;
    LAYER M6 ;
     RECT  0 0 0.800 0.600 ;
    LAYER M8 ;
     RECT  0 0 0.800 0.600 ;
    LAYER M9 ;
     RECT  0 0 0.800 0.600 ;
    LAYER M7 ;
     RECT  0.064 0.000 0.160 0.600 ;
     RECT  0.256 0.000 0.352 0.600 ;
     RECT  0.448 0.000 0.544 0.600 ;
     RECT  0.640 0.000 0.736 0.600 ;
  END
END svm_slice
END LIBRARY
