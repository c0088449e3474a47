VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150012 197100 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2698 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 194670 FS DO 2698 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_vni_lookup.u_way0.u_macro fakeram_256x128 + FIXED ( 2160 110160 ) S ;
    - u_parser.header_q_0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 120000 ) N ;
    - u_walker.u_copy_output.cp_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 100008 5400 ) N ;
END COMPONENTS
PINS 4 ;
    - hdr_data[1] + NET hdr_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + PLACED ( 10009 150 ) N ;
    - hdr_data[0] + NET hdr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -150 ) ( 9 150 )
        + PLACED ( 20089 150 ) N ;
    - cp_valid + NET cp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -150 ) ( 16 150 )
        + PLACED ( 120016 196950 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + PLACED ( 75012 150 ) N ;
END PINS
NETS 4 ;
    - hdr_data[1] ( PIN hdr_data[1] ) ;
    - hdr_data[0] ( PIN hdr_data[0] ) ;
    - cp_valid ( PIN cp_valid ) ;
    - core_clk ( PIN core_clk ) ( u_parser.header_q_0_ CLK ) ;
END NETS
END DESIGN
