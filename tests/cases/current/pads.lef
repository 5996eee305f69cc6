VERSION 5.8 ;
MACRO test_pad
  CLASS PAD ;
  SIZE 20 BY 40 ;
  PIN vdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal3 ;
        RECT 0 30 20 36 ;
    END
  END vdd
END test_pad
END LIBRARY
