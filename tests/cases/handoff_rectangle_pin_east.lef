VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO siamang_rbf
  FOREIGN siamang_rbf 0 0 ;
  CLASS BLOCK ;
  SIZE 196.992 BY 122.04 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 98.484 0 98.508 0.084 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.564 0 90.588 0.084 ;
    END
  END rst_n
  PIN line_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.836 0 88.86 0.084 ;
    END
  END line_start
  PIN psum_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 196.908 59.988 196.992 60.012 ;
    END
  END psum_in_valid
  PIN psum_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 196.908 61.044 196.992 61.068 ;
    END
  END psum_out_valid
  OBS
    LAYER M1 ;
      RECT 0 0 196.992 122.04 ;
  END
END siamang_rbf

END LIBRARY
