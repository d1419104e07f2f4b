VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO case_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.0 BY 10.0 ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.0 1.0 9.0 1.288 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.0 1.384 9.0 1.672 ;
    END
  END VDD
  OBS
    LAYER M5 ;
     RECT  0 0 10.0 10.0 ;
    LAYER M6 ;
     RECT  1.0 1.0 9.0 1.672 ;
     RECT  1.0 6.4 9.0 7.072 ;
  END
END case_block
END LIBRARY
