# Slice floorplan with faults
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117504 118800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2097 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 2097 BY 1 STEP 54 0 ;
ROW ROW_417 asap7sc7p5t 2160 114750 FS DO 2097 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_line_low fakeram7_64x256 + FIXED ( 2160 10800 ) N ;
    - u_line_high fakeram7_64x256 + FIXED ( 82080 60480 ) N ;
    - u_history fakeregfile_128x64 + FIXED ( 54540 21600 ) N ;
    - u_tracker fakeram7_64x28 + FIXED ( 54540 2160 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 100000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 41000 100000 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 42000 100000 ) N ;
    - inside_halo INVx1_ASAP7_75t_R + PLACED ( 36000 20000 ) N ;
    - loose BUFx2_ASAP7_75t_R ;
END COMPONENTS
PINS 5 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60000 ) E ;
    - scan_out[0] + NET chain_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 118758 ) N ;
    - mclk + NET mclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 51000 118758 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -56592 -144 ) ( 56592 144 )
        + FIXED ( 58752 115200 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -56592 -144 ) ( 56592 144 )
        + FIXED ( 58752 112500 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0 ( flop_0 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - chain_1 ( flop_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - mclk ( PIN mclk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
