VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bin_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140022 93960 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2593 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 93690 FS DO 2593 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - mask0 fakeregfile_128x64 + FIXED ( 131328 49680 ) N ;
    - mask1 fakeregfile_128x64 + FIXED ( 500 15120 ) N ;
    - head0 fakeram7_256x34 + FIXED ( 60000 0 ) W ;
    - head1 fakeram7_256x34 + FIXED ( 0 43200 ) FN ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 100000 90000 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 101000 90000 ) N ;
    - flop2 SDFHx1_ASAP7_75t_L + PLACED ( 125000 60000 ) N ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 130000 80000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 110000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -48 ) ( 16 0 )
        + PLACED ( 120000 93960 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 20000 93960 ) S ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 0 )
        + PLACED ( 130000 93960 ) S ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - chain_0 ( flop0 QN ) ( buffer0 A ) + USE SIGNAL ;
    - chain_1 ( buffer0 Y ) ( flop1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
