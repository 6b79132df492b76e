VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 1 ;
    - via5_6_10000_4000_4_11_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 530 590 420  + ROWCOL 4 11  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 50000 195000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 150000 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 50000 0 ) ( 50000 200000 )
      NEW Metal5 4000 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 100000 ) via5_6_10000_4000_4_11_840_840 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 150000 0 ) ( 150000 200000 )
      NEW Metal5 4000 + SHAPE STRIPE ( 0 60000 ) ( 200000 60000 )
      NEW Metal5 0 + SHAPE STRIPE ( 150000 60000 ) via5_6_10000_4000_4_11_840_840 ;
END SPECIALNETS
END DESIGN
