VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_unknown ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW row_0 core 1000 1000 N DO 180 BY 1 STEP 100 0 ;
ROW row_1 core 1000 2000 FS DO 100 BY 1 STEP 100 0 ;
ROW row_2 core 1000 3000 N DO 100 BY 1 STEP 100 0 ;
ROW row_3 core 1000 4000 FS DO 100 BY 1 STEP 100 0 ;
ROW row_4 core 1000 5000 N DO 100 BY 1 STEP 100 0 ;
ROW row_5 core 1000 6000 FS DO 100 BY 1 STEP 100 0 ;
ROW row_6 core 1000 7000 N DO 180 BY 1 STEP 100 0 ;
ROW row_7 core 1000 8000 FS DO 180 BY 1 STEP 100 0 ;
COMPONENTS 71 ;
    - u_logic.g0 NAND2
      + PLACED ( 1000 1000 ) N ;
    - u_logic.g1 NAND2 + PLACED ( 2000 1000 ) N ;
    - u_logic.g2 NAND2 + PLACED ( 3000 1000 ) N ;
    - u_logic.g3 NOR3 + PLACED ( 4000 1000 ) N ;
    - u_logic.g4 NAND2 + PLACED ( 5000 1000 ) N ;
    - u_logic.g5 NAND2 + PLACED ( 6000 1000 ) N ;
    - u_logic.g6 NAND2 + PLACED ( 7000 1000 ) N ;
    - u_logic.g7 NAND2
      + PLACED ( 8000 1000 ) N ;
    - u_logic.g8 NAND2 + PLACED ( 9000 1000 ) N ;
    - u_logic.g9 NAND2 + PLACED ( 10000 1000 ) N ;
    - u_logic.g10 NAND2 + PLACED ( 1000 3000 ) N ;
    - u_logic.g11 NAND2 + PLACED ( 2000 3000 ) N ;
    - u_logic.g12 NAND2 + PLACED ( 3000 3000 ) N ;
    - u_logic.g13 NAND2 + PLACED ( 4000 3000 ) N ;
    - u_logic.g14 NAND2
      + PLACED ( 5000 3000 ) N ;
    - u_logic.g15 NAND2 + PLACED ( 6000 3000 ) N ;
    - u_logic.g16 NAND2 + PLACED ( 7000 3000 ) N ;
    - u_logic.g17 NAND2 + PLACED ( 8000 3000 ) N ;
    - u_logic.g18 NAND2 + PLACED ( 9000 3000 ) N ;
    - u_logic.g19 NAND2 + PLACED ( 10000 3000 ) N ;
    - u_logic.g20 NAND2 + PLACED ( 1000 5000 ) N ;
    - u_logic.g21 NAND2
      + PLACED ( 2000 5000 ) N ;
    - u_logic.g22 NAND2 + PLACED ( 3000 5000 ) N ;
    - u_logic.g23 NAND2 + PLACED ( 4000 5000 ) N ;
    - u_logic.g24 NAND2 + PLACED ( 5000 5000 ) N ;
    - u_logic.g25 NAND2 + PLACED ( 6000 5000 ) N ;
    - u_logic.g26 NAND2 + PLACED ( 7000 5000 ) N ;
    - u_logic.g27 NAND2 + PLACED ( 8000 5000 ) N ;
    - u_logic.g28 NAND2
      + PLACED ( 9000 5000 ) N ;
    - u_logic.g29 NAND2 + PLACED ( 10000 5000 ) N ;
    - u_logic.g30 NAND2 + PLACED ( 1000 7000 ) N ;
    - u_logic.g31 NAND2 + PLACED ( 2000 7000 ) N ;
    - u_logic.g32 NAND2 + PLACED ( 3000 7000 ) N ;
    - u_logic.g33 NAND2 + PLACED ( 4000 7000 ) N ;
    - u_logic.g34 NAND2 + PLACED ( 5000 7000 ) N ;
    - u_logic.g35 NAND2
      + PLACED ( 6000 7000 ) N ;
    - u_logic.g36 NAND2 + PLACED ( 7000 7000 ) N ;
    - u_logic.g37 NAND2 + PLACED ( 8000 7000 ) N ;
    - u_logic.g38 NAND2 + PLACED ( 9000 7000 ) N ;
    - u_logic.g39 NAND2 + PLACED ( 10000 7000 ) N ;
    - TAP_0 TAP + FIXED ( 18000 1000 ) N ;
    - TAP_1 TAP + FIXED ( 18000 2000 ) N ;
    - TAP_2 TAP + FIXED ( 18000 3000 ) N ;
    - TAP_3 TAP + FIXED ( 18000 4000 ) N ;
    - TAP_4 TAP + FIXED ( 18000 5000 ) N ;
    - TAP_5 TAP + FIXED ( 18000 6000 ) N ;
    - TAP_6 TAP + FIXED ( 18000 7000 ) N ;
    - TAP_7 TAP + FIXED ( 18000 8000 ) N ;
    - TAP_8 TAP + FIXED ( 18000 1000 ) N ;
    - TAP_9 TAP + FIXED ( 18000 2000 ) N ;
    - FILLER_0 FILL + PLACED ( 11000 7000 ) N ;
    - FILLER_1 FILL + PLACED ( 12000 7000 ) N ;
    - FILLER_2 FILL + PLACED ( 13000 7000 ) N ;
    - FILLER_3 FILL + PLACED ( 14000 7000 ) N ;
    - FILLER_4 FILL + PLACED ( 11000 7000 ) N ;
    - FILLER_5 FILL + PLACED ( 12000 7000 ) N ;
    - FILLER_6 FILL + PLACED ( 13000 7000 ) N ;
    - FILLER_7 FILL + PLACED ( 14000 7000 ) N ;
    - FILLER_8 FILL + PLACED ( 11000 7000 ) N ;
    - FILLER_9 FILL + PLACED ( 12000 7000 ) N ;
    - FILLER_10 FILL + PLACED ( 13000 8000 ) N ;
    - FILLER_11 FILL + PLACED ( 14000 8000 ) N ;
    - FILLER_12 FILL + PLACED ( 11000 8000 ) N ;
    - FILLER_13 FILL + PLACED ( 12000 8000 ) N ;
    - FILLER_14 FILL + PLACED ( 13000 8000 ) N ;
    - FILLER_15 FILL + PLACED ( 14000 8000 ) N ;
    - FILLER_16 FILL + PLACED ( 11000 8000 ) N ;
    - FILLER_17 FILL + PLACED ( 12000 8000 ) N ;
    - FILLER_18 FILL + PLACED ( 13000 8000 ) N ;
    - FILLER_19 FILL + PLACED ( 14000 8000 ) N ;
    - u_table.u_macro RAM + FIXED ( 12000 3000 ) E ;
END COMPONENTS
END DESIGN
