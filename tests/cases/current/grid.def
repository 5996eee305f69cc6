VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_cases ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 20000 ) ( 90000 20000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 10000 80000 ) ( 90000 80000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 80000 ) via_topmetal2
      NEW Metal1 0 + SHAPE STRIPE ( 50000 20000 ) via_stack ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 23780 ) ( 90000 23780 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 60000 10000 ) ( 60000 90000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 10000 70000 ) ( 90000 70000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 60000 70000 ) via_topmetal2
      NEW Metal1 0 + SHAPE STRIPE ( 60000 23780 ) via_stack ;
END SPECIALNETS
END DESIGN
