VERSION 5.8 ;
DESIGN truncated ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
