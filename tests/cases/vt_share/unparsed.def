VERSION 5.8 ;
DESIGN fba ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u2 BUFx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    u3 BUFx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
END COMPONENTS
END DESIGN
