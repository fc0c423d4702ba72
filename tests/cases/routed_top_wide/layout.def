VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tra_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 400000 ) ;
ROW ROW_0 asap7sc7p5t 20000 200070 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_part0 tra_part + FIXED ( 20000 20000 ) N ;
    - u_part1 tra_part + FIXED ( 208788 20000 ) N ;
    - u_part2 tra_part + FIXED ( 397576 20000 ) N ;
    - u_part3 tra_part + FIXED ( 587864 20000 ) N ;
    - merge_0 BUFx2_ASAP7_75t_R + PLACED ( 20088 200070 ) N ;
    - merge_1 BUFx2_ASAP7_75t_SL + PLACED ( 20466 200070 ) N ;
    - merge_2 BUFx2_ASAP7_75t_R + PLACED ( 20844 200070 ) N ;
    - merge_3 BUFx2_ASAP7_75t_R + PLACED ( 21222 200070 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 200070 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - merge_link ( merge_0 Y ) ( merge_1 A )
      + ROUTED M2 ( 20200 200205 ) ( 20600 * ) ;
END NETS
END DESIGN
