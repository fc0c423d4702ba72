VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tra_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_beats fakeram7_64x256 + FIXED ( 10000 20000 ) W ;
    - u_tracker fakeregfile_64x64 + FIXED ( 60000 20000 ) N ;
    - stray BUFx2_ASAP7_75t_R + PLACED ( 9500 30000 ) N ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 80000 5000 ) N ;
    - sync_meta SDFHx1_ASAP7_75t_R + PLACED ( 2000 40000 ) N ;
END COMPONENTS
PINS 6 ;
    - tap_dq_data[0] + NET tap_dq_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 20000 80000 ) N ;
    - tap_dq_data[512] + NET tap_dq_data[512] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 10000 0 ) N ;
    - lane_data[0] + NET lane_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -9 0 ) ( 9 36 )
        + PLACED ( 50000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 36 )
        + PLACED ( 0 40000 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 36 )
        + PLACED ( 0 42000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 36 )
        + PLACED ( 0 44000 ) N ;
END PINS
NETS 6 ;
    - tap_dq_data[0] ( PIN tap_dq_data[0] ) + USE SIGNAL ;
    - tap_dq_data[512] ( PIN tap_dq_data[512] ) + USE SIGNAL ;
    - lane_data[0] ( PIN lane_data[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( sync_meta SI ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( sync_meta D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( sync_meta QN ) + USE SIGNAL ;
END NETS
END DESIGN
