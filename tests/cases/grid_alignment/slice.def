VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 492 540 ) ( 492 10260 )
      NEW M5 120 + SHAPE STRIPE ( 5892 540 ) ( 5892 10260 )
      NEW M5 120 + SHAPE STRIPE ( 11292 540 ) ( 11292 10260 )
      NEW M5 120 + SHAPE STRIPE ( 16692 540 ) ( 16692 10260 )
      NEW M6 288 + SHAPE STRIPE ( 540 897 ) ( 21060 897 )
      NEW M6 288 + SHAPE STRIPE ( 540 6297 ) ( 21060 6297 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 300 540 ) ( 300 10260 )
      NEW M5 120 + SHAPE STRIPE ( 5700 540 ) ( 5700 10260 )
      NEW M5 120 + SHAPE STRIPE ( 11100 540 ) ( 11100 10260 )
      NEW M5 120 + SHAPE STRIPE ( 16500 540 ) ( 16500 10260 )
      NEW M6 288 + SHAPE STRIPE ( 540 513 ) ( 21060 513 )
      NEW M6 288 + SHAPE STRIPE ( 540 5913 ) ( 21060 5913 ) ;
END SPECIALNETS
END DESIGN
