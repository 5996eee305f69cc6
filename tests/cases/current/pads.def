VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_pads ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - p0 test_pad + FIXED ( 10000 0 ) N ;
    - p1 test_pad + FIXED ( 30000 0 ) FN ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * vdd ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 60000 ) ( 90000 60000 ) ;
END SPECIALNETS
END DESIGN
