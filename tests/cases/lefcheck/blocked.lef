# ============================================================================
# blocked.lef -- test tile with M7 metal on two reserved tracks
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tile 0 0 ;
  SIZE 1.000 BY 0.800 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.488 0.000 0.512 0.096 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 0.100 0.000 0.900 0.800 ;
    END
  END VDD
  OBS
    LAYER M6 ;
      RECT 0.000 0.000 1.000 0.800 ;
    LAYER M7 ;
      RECT 0.064 0.100 0.160 0.388 ;
      RECT 0.640 0.200 0.672 0.700 ;
      RECT 0.384 0.300 0.416 0.500 ;
      RECT 0.720 0.100 0.816 0.388 ;
    LAYER M8 ;
      RECT 0.000 0.000 1.000 0.800 ;
  END
END tile

END LIBRARY
