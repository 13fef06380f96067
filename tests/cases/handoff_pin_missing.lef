VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO siamang_rbf
  FOREIGN siamang_rbf 0 0 ;
  CLASS BLOCK ;
  SIZE 254.88 BY 158.76 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 123.408 0 123.432 0.084 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 120.384 0 120.408 0.084 ;
    END
  END rst_n
  PIN line_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 49.92 0 49.944 0.084 ;
    END
  END line_start
  PIN psum_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 254.796 72.288 254.88 72.312 ;
    END
  END psum_out_valid
  OBS
    LAYER M1 ;
      RECT 0 0 254.88 79.38 ;
      RECT 0 79.38 127.44 158.76 ;
  END
END siamang_rbf

END LIBRARY
