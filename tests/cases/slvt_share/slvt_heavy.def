VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - inverter_1 INVx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
END COMPONENTS
END DESIGN
