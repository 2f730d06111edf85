VERSION 5.8 ;
DESIGN hold_cells_none ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - buffer1 BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - q_reg SDFHx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( buffer1 Y ) ( q_reg D ) ;
END NETS
END DESIGN
