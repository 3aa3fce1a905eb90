VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vpu
  FOREIGN vpu 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 12 ;
  PIN lk_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.4 5.012 ;
    END
  END lk_valid[0]
  PIN ew_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  5.988 9.6 6.012 10 ;
    END
  END ew_valid[0]
  PIN fl_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  12.8 0 13.2 0.024 ;
    END
  END fl_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  9.728 9.968 10.272 10 ;
        RECT  9.728 0 10.272 0.032 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
  END
END vpu

END LIBRARY
