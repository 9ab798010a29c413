# ============================================================================
# unparsed.lef -- test tile with a pin rectangle of three numbers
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
  SIZE 2.000 BY 1.500 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.488 0.000 0.512 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 0.200 0.100 0.400 1.400 ;
    END
  END VDD
END tile

END LIBRARY
