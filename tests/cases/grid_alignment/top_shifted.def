VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 27000 ) ;
COMPONENTS 4 ;
    - u_slice0 mre_slice + FIXED ( 10800 5400 ) N ;
    - u_slice1 mre_slice + FIXED ( 32400 5400 ) N ;
    - u_slice2 mre_slice + FIXED ( 56700 5400 ) N ;
    - u_slice3 mre_slice + FIXED ( 75600 5400 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 492 540 ) ( 492 4320 )
      NEW M5 120 + SHAPE STRIPE ( 5892 540 ) ( 5892 4320 )
      NEW M5 120 + SHAPE STRIPE ( 11292 540 ) ( 11292 4320 )
      NEW M5 120 + SHAPE STRIPE ( 16692 540 ) ( 16692 4320 )
      NEW M5 120 + SHAPE STRIPE ( 22092 540 ) ( 22092 4320 )
      NEW M5 120 + SHAPE STRIPE ( 27492 540 ) ( 27492 4320 )
      NEW M5 120 + SHAPE STRIPE ( 32892 540 ) ( 32892 4320 )
      NEW M5 120 + SHAPE STRIPE ( 38292 540 ) ( 38292 4320 )
      NEW M5 120 + SHAPE STRIPE ( 43692 540 ) ( 43692 4320 )
      NEW M5 120 + SHAPE STRIPE ( 49092 540 ) ( 49092 4320 )
      NEW M5 120 + SHAPE STRIPE ( 54492 540 ) ( 54492 4320 )
      NEW M5 120 + SHAPE STRIPE ( 59892 540 ) ( 59892 4320 )
      NEW M5 120 + SHAPE STRIPE ( 65292 540 ) ( 65292 4320 )
      NEW M5 120 + SHAPE STRIPE ( 70692 540 ) ( 70692 4320 )
      NEW M5 120 + SHAPE STRIPE ( 76092 540 ) ( 76092 4320 )
      NEW M5 120 + SHAPE STRIPE ( 81492 540 ) ( 81492 4320 )
      NEW M5 120 + SHAPE STRIPE ( 86892 540 ) ( 86892 4320 )
      NEW M5 120 + SHAPE STRIPE ( 92292 540 ) ( 92292 4320 )
      NEW M5 120 + SHAPE STRIPE ( 97692 540 ) ( 97692 4320 )
      NEW M5 120 + SHAPE STRIPE ( 103092 540 ) ( 103092 4320 )
      NEW M6 288 + SHAPE STRIPE ( 540 897 ) ( 9720 897 )
      NEW M6 288 + SHAPE STRIPE ( 540 6297 ) ( 9720 6297 )
      NEW M6 288 + SHAPE STRIPE ( 540 11697 ) ( 9720 11697 )
      NEW M6 288 + SHAPE STRIPE ( 540 17097 ) ( 9720 17097 )
      NEW M6 288 + SHAPE STRIPE ( 540 22497 ) ( 9720 22497 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 300 540 ) ( 300 4320 )
      NEW M5 120 + SHAPE STRIPE ( 5700 540 ) ( 5700 4320 )
      NEW M5 120 + SHAPE STRIPE ( 11100 540 ) ( 11100 4320 )
      NEW M5 120 + SHAPE STRIPE ( 16500 540 ) ( 16500 4320 )
      NEW M5 120 + SHAPE STRIPE ( 21900 540 ) ( 21900 4320 )
      NEW M5 120 + SHAPE STRIPE ( 27300 540 ) ( 27300 4320 )
      NEW M5 120 + SHAPE STRIPE ( 32700 540 ) ( 32700 4320 )
      NEW M5 120 + SHAPE STRIPE ( 38100 540 ) ( 38100 4320 )
      NEW M5 120 + SHAPE STRIPE ( 43500 540 ) ( 43500 4320 )
      NEW M5 120 + SHAPE STRIPE ( 48900 540 ) ( 48900 4320 )
      NEW M5 120 + SHAPE STRIPE ( 54300 540 ) ( 54300 4320 )
      NEW M5 120 + SHAPE STRIPE ( 59700 540 ) ( 59700 4320 )
      NEW M5 120 + SHAPE STRIPE ( 65100 540 ) ( 65100 4320 )
      NEW M5 120 + SHAPE STRIPE ( 70500 540 ) ( 70500 4320 )
      NEW M5 120 + SHAPE STRIPE ( 75900 540 ) ( 75900 4320 )
      NEW M5 120 + SHAPE STRIPE ( 81300 540 ) ( 81300 4320 )
      NEW M5 120 + SHAPE STRIPE ( 86700 540 ) ( 86700 4320 )
      NEW M5 120 + SHAPE STRIPE ( 92100 540 ) ( 92100 4320 )
      NEW M5 120 + SHAPE STRIPE ( 97500 540 ) ( 97500 4320 )
      NEW M5 120 + SHAPE STRIPE ( 102900 540 ) ( 102900 4320 )
      NEW M6 288 + SHAPE STRIPE ( 540 513 ) ( 9720 513 )
      NEW M6 288 + SHAPE STRIPE ( 540 5913 ) ( 9720 5913 )
      NEW M6 288 + SHAPE STRIPE ( 540 11313 ) ( 9720 11313 )
      NEW M6 288 + SHAPE STRIPE ( 540 16713 ) ( 9720 16713 )
      NEW M6 288 + SHAPE STRIPE ( 540 22113 ) ( 9720 22113 ) ;
END SPECIALNETS
END DESIGN
