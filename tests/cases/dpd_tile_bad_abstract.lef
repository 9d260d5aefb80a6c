VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dpd_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN dpd_tile 0 0 ;
  SIZE 139.104 BY 108.000 ;
  SYMMETRY X Y ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.080 1.593 138.024 1.881 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 69.540 107.916 69.564 108.000 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 139.104 108.000 ;
    LAYER M6 ;
      RECT 0 2.000 139.104 108.000 ;
  END
END dpd_tile

END LIBRARY
