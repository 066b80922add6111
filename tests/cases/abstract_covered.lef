# Tile abstract with its blockages cut back to the outline, still over the pin
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO xbar_tile
  FOREIGN xbar_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 137.536 BY 55.014 ;
  PIN ring_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.496 0 32.52 0.084 ;
    END
  END ring_in[15]
  OBS
    LAYER M5 ;
     RECT  0 0 137.536 55.014 ;
  END
END xbar_tile

END LIBRARY
