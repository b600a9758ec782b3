VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO carrier_equalizer
  FOREIGN carrier_equalizer 0 0 ;
  CLASS BLOCK ;
  SIZE 1500.8 BY 538.22 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 400.8 0.6 401.4 ;
    END
  END in_valid
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 ;
    PORT
      LAYER Metal2 ;
        RECT  1500.2 300.3 1500.8 300.9 ;
    END
  END out_valid
  OBS
    LAYER Metal1 ;
     RECT  0 10.71 1500.8 590.31 ;
    LAYER Metal2 ;
     RECT  0 10.71 1500.8 590.31 ;
    LAYER Metal3 ;
     RECT  0 10.71 1500.8 590.31 ;
    LAYER Metal5 ;
     RECT  0 10.71 1500.8 590.31 ;
    LAYER TopMetal1 ;
     RECT  0 10.71 1500.8 590.31 ;
  END
END carrier_equalizer

END LIBRARY
