VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tra_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_stage fakeram_256x128 + FIXED ( 20000 20000 ) N ;
    - u_mux AO22x1_ASAP7_75t_R + PLACED ( 5000 10000 ) N ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 6000 10000 ) N ;
    - control_flop SDFHx1_ASAP7_75t_R + PLACED ( 7000 10000 ) N ;
    - last_flop SDFHx1_ASAP7_75t_R + PLACED ( 8000 10000 ) N ;
    - scan_out_gate AND2x2_ASAP7_75t_R + PLACED ( 9000 10000 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 36 )
        + PLACED ( 0 40000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 36 )
        + PLACED ( 0 41000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 36 )
        + PLACED ( 0 42000 ) N ;
    - scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 36 )
        + PLACED ( 0 43000 ) N ;
    - scan_in[65] + NET scan_in[65] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 36 )
        + PLACED ( 0 44000 ) N ;
    - scan_out[64] + NET scan_out[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 36 )
        + PLACED ( 0 45000 ) N ;
    - scan_out[65] + NET scan_out[65] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 36 )
        + PLACED ( 0 46000 ) N ;
END PINS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( u_mux A1 ) ( u_mux B1 ) ( core_flop CLK ) ( last_flop CLK ) + USE SIGNAL ;
    - ctrl_clk ( u_mux Y ) ( control_flop CLK ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_mux B2 ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( core_flop SE ) ( control_flop SE ) ( last_flop SE ) ( scan_out_gate B ) + USE SIGNAL ;
    - scan_in[64] ( PIN scan_in[64] ) ( core_flop SI ) + USE SIGNAL ;
    - core_q ( core_flop QN ) ( control_flop SI ) + USE SIGNAL ;
    - control_q ( control_flop QN ) ( scan_out_gate A ) + USE SIGNAL ;
    - scan_out[64] ( PIN scan_out[64] ) ( scan_out_gate Y ) + USE SIGNAL ;
    - scan_in[65] ( PIN scan_in[65] ) ( last_flop SI ) + USE SIGNAL ;
    - scan_out[65] ( PIN scan_out[65] ) ( last_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
