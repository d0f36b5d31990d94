VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN binner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_slice0 bin_slice + FIXED ( 30000 0 ) N ;
    - u_slice1 bin_slice + FIXED ( 150000 0 ) FN ;
    - u_slice2 bin_slice + FIXED ( 0 60000 ) FS ;
    - u_slice3 bin_slice + FIXED ( 112000 60000 ) S ;
    - monitor_neighbour BUFx2_ASAP7_75t_SL + PLACED ( 10000 10000 ) N ;
    - driver BUFx2_ASAP7_75t_SL + PLACED ( 200000 45000 ) N ;
END COMPONENTS
PINS 1 ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -100 ) ( 16 100 )
        + PLACED ( 150000 100000 ) S ;
END PINS
NETS 1 ;
    - irq ( PIN irq ) ( driver Y ) + USE SIGNAL
      + ROUTED M7 ( 20000 45000 ) ( 150000 * )
      NEW M7 ( 20000 45000 ) ( * 20000 )
      NEW M6 ( 20000 20000 ) VIA67 ;
END NETS
END DESIGN
