VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tra_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 540 810 ) N ;
    - drive_0 BUFx24_ASAP7_75t_R + PLACED ( 648 540 ) FS ;
    - drive_1 BUFx24_ASAP7_75t_R + PLACED ( 2268 540 ) FS ;
    - drive_2 BUFx24_ASAP7_75t_R + PLACED ( 648 810 ) N ;
    - drive_3 BUFx24_ASAP7_75t_R + PLACED ( 2268 810 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 3888 540 ) FS ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 3888 810 ) N ;
    - decap_0 DECAPx10_ASAP7_75t_R + PLACED ( 4050 540 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 5238 540 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - drive_link ( drive_0 Y ) ( drive_1 A )
      + ROUTED M2 ( 1000 675 ) ( 2400 * ) ;
END NETS
END DESIGN
