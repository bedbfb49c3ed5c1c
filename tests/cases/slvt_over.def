VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kemenche_gdm ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - u_a NAND2x2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_b NOR2x1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c INVx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_d INVx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_e BUFx4_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_f SDFHx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
END COMPONENTS
END DESIGN
