VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE core
  CLASS CORE ;
  SIZE 0.1 BY 1.0 ;
END core

MACRO NAND2
  CLASS CORE ;
  SIZE 1.0 BY 1.0 ;
  SITE core ;
END NAND2

MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 0.2 BY 1.0 ;
  SITE core ;
END TAP

MACRO FILL
  CLASS CORE SPACER ;
  SIZE 0.5 BY 1.0 ;
  SITE core ;
END FILL

MACRO RAM
  CLASS BLOCK ;
  SIZE 3.0 BY 6.0 ;
END RAM

END LIBRARY
