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
END carrier_equalizer

END LIBRARY
