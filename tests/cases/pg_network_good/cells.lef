VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO FF
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 6 BY 4 ;
  SITE core ;
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 1.4 1.8 1.8 2.2 ;
    END
  END D
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 4.2 1.8 4.6 2.2 ;
    END
  END Q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M1 ;
        RECT 0 3.8 6 4.2 ;
        RECT 0.5 3.0 0.7 4.2 ;
        RECT 3.0 3.1 3.2 4.2 ;
        RECT 5.3 2.9 5.5 4.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M1 ;
        RECT 0 -0.2 6 0.2 ;
        RECT 0.5 -0.2 0.7 1.0 ;
        RECT 2.9 -0.2 3.1 0.9 ;
        RECT 5.2 -0.2 5.4 1.1 ;
    END
  END VSS
END FF

MACRO INV
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.5 BY 4 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.2 1.8 0.6 2.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.9 1.8 1.3 2.2 ;
    END
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M1 ;
        RECT 0 3.8 1.5 4.2 ;
        RECT 0.6 3.0 0.8 4.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M1 ;
        RECT 0 -0.2 1.5 0.2 ;
        RECT 0.6 -0.2 0.8 1.0 ;
    END
  END VSS
END INV

END LIBRARY
