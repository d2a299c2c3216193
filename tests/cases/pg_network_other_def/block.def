VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN network_other ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 13000 ) ;
ROW ROW_0 core 1000 2000 N DO 76 BY 1 STEP 500 0 ;
ROW ROW_1 core 1000 6000 FS DO 76 BY 1 STEP 500 0 ;
COMPONENTS 8 ;
    - ff0 FF + PLACED ( 8000 2000 ) N ;
    - i0 INV + PLACED ( 16000 2000 ) N ;
    - ff1 FF + PLACED ( 22000 2000 ) N ;
    - i1 INV + PLACED ( 31000 2000 ) N ;
    - ff2 FF + PLACED ( 3000 6000 ) FS ;
    - ff3 FF + PLACED ( 12000 6000 ) FS ;
    - i2 INV + PLACED ( 26000 6000 ) FS ;
    - tap0 INV + PLACED ( 33000 6000 ) FS ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M3 ( -2000 -500 ) ( 2000 500 )
        + FIXED ( 20000 700 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M3 ( -2000 -500 ) ( 2000 500 )
        + FIXED ( 20000 12000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M3 1000 + SHAPE STRIPE ( 1000 700 ) ( 39000 700 )
      NEW M2 800 + SHAPE STRIPE ( 5000 700 ) ( 5000 6000 )
      NEW M2 800 + SHAPE STRIPE ( 20000 700 ) ( 20000 6000 )
      NEW M2 800 + SHAPE STRIPE ( 35000 700 ) ( 35000 6000 )
      NEW M1 400 + SHAPE FOLLOWPIN ( 1000 6000 ) ( 39000 6000 )
      NEW M2 0 + SHAPE STRIPE ( 5000 700 ) V2_stack
      NEW M2 0 + SHAPE STRIPE ( 20000 700 ) V2_stack
      NEW M2 0 + SHAPE STRIPE ( 35000 700 ) V2_stack
      NEW M1 0 + SHAPE STRIPE ( 5000 6000 ) V1_stack
      NEW M1 0 + SHAPE STRIPE ( 20000 6000 ) V1_stack
      NEW M1 0 + SHAPE STRIPE ( 35000 6000 ) V1_stack ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M3 1000 + SHAPE STRIPE ( 1000 12000 ) ( 39000 12000 )
      NEW M2 800 + SHAPE STRIPE ( 10000 2000 ) ( 10000 12000 )
      NEW M2 800 + SHAPE STRIPE ( 30000 2000 ) ( 30000 12000 )
      NEW M1 400 + SHAPE FOLLOWPIN ( 1000 2000 ) ( 39000 2000 )
      NEW M1 400 + SHAPE FOLLOWPIN ( 1000 10000 ) ( 39000 10000 )
      NEW M2 0 + SHAPE STRIPE ( 10000 12000 ) V2_stack
      NEW M2 0 + SHAPE STRIPE ( 30000 12000 ) V2_stack
      NEW M1 0 + SHAPE STRIPE ( 10000 2000 ) V1_stack
      NEW M1 0 + SHAPE STRIPE ( 10000 10000 ) V1_stack
      NEW M1 0 + SHAPE STRIPE ( 30000 2000 ) V1_stack
      NEW M1 0 + SHAPE STRIPE ( 30000 10000 ) V1_stack ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
