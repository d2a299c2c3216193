VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.005 ;

SITE core
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 0.5 BY 4 ;
END core

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.4 ;
  WIDTH 0.2 ;
  SPACING 0.2 ;
  RESISTANCE RPERSQ 0.1 ;
  DCCURRENTDENSITY AVERAGE 0.5 ;
END M1

LAYER V1
  TYPE CUT ;
  SPACING 0.2 ;
  WIDTH 0.2 ;
  RESISTANCE 2 ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.4 ;
  WIDTH 0.2 ;
  SPACING 0.2 ;
  RESISTANCE RPERSQ 0.1 ;
  DCCURRENTDENSITY AVERAGE 2 ;
END M2

LAYER V2
  TYPE CUT ;
  SPACING 0.2 ;
  WIDTH 0.2 ;
  RESISTANCE 2 ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 2.0 ;
  WIDTH 1.0 ;
  SPACING 1.0 ;
  RESISTANCE RPERSQ 0.02 ;
  DCCURRENTDENSITY AVERAGE 10 ;
END M3

VIA V1_stack DEFAULT
  LAYER M1 ;
    RECT -0.4 -0.2 0.4 0.2 ;
  LAYER V1 ;
    RECT -0.3 -0.1 -0.1 0.1 ;
    RECT 0.1 -0.1 0.3 0.1 ;
  LAYER M2 ;
    RECT -0.4 -0.2 0.4 0.2 ;
END V1_stack

VIA V2_stack DEFAULT
  LAYER M2 ;
    RECT -0.4 -0.4 0.4 0.4 ;
  LAYER V2 ;
    RECT -0.3 -0.1 -0.1 0.1 ;
    RECT 0.1 -0.1 0.3 0.1 ;
  LAYER M3 ;
    RECT -0.4 -0.4 0.4 0.4 ;
END V2_stack

END LIBRARY
