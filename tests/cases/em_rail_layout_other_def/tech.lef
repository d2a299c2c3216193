VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.1 ;
  DIRECTION HORIZONTAL ;
  PITCH 0.4 ;
  WIDTH 0.2 ;
  SPACING 0.2 ;
  DCCURRENTDENSITY AVERAGE 10 ;
END M1

LAYER V1
  TYPE CUT ;
  RESISTANCE 2 ;
  SPACING 0.2 ;
  DCCURRENTDENSITY AVERAGE 2 ;
END V1

LAYER M2
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.1 ;
  DIRECTION VERTICAL ;
  PITCH 0.4 ;
  WIDTH 0.2 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.00 1.00
    WIDTH 0.00 0.20 0.20
    WIDTH 1.00 0.20 0.40 ;
  DCCURRENTDENSITY AVERAGE 2 ;
END M2

LAYER V2
  TYPE CUT ;
  RESISTANCE 2 ;
  SPACING 0.2 ;
  DCCURRENTDENSITY AVERAGE 2 ;
END V2

LAYER M3
  TYPE ROUTING ;
  RESISTANCE RPERSQ 0.1 ;
  DIRECTION HORIZONTAL ;
  PITCH 2.0 ;
  WIDTH 1.0 ;
  SPACING 1.0 ;
  DCCURRENTDENSITY AVERAGE 4 ;
END M3

VIA V1_signal DEFAULT
  LAYER M1 ;
    RECT -0.15 -0.1 0.15 0.1 ;
  LAYER V1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER M2 ;
    RECT -0.1 -0.15 0.1 0.15 ;
END V1_signal

END LIBRARY
