VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO siamang_rbf
  FOREIGN siamang_rbf 0 0 ;
  CLASS BLOCK ;
  SIZE 250.56 BY 156.60 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 123.408 0 123.432 0.084 ;
    END
  END clk
END siamang_rbf

END LIBRARY
