VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
PINS 1 ;
    - pad_a + NET sig_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 150000 150000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 0 ) ( 50000 60000 )
      NEW TopMetal2 0 + SHAPE STRIPE ( 50000 10000 ) TopVia2EWNS ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 0 21000 ) ( 100000 21000 ) ;
END SPECIALNETS
NETS 1 ;
    - sig_a
      + ROUTED TopMetal2 ( 10000 100000 ) ( 90000 100000 ) ;
END NETS
END DESIGN
