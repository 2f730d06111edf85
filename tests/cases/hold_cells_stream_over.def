# fails: 4 hold cells on the stream inputs, above the bound of 3
# options: --stream-max 3
# passes with: --stream-max 4
VERSION 5.8 ;
DESIGN hold_cells_stream_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1000 1000 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1000 2000 ) N ;
    - hold3 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 2000 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1000 3000 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1000 4000 ) N ;
    - u_vtx_input.data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u_vtx_input.data_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 2000 ) N ;
    - u_idx_input.data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 3000 ) N ;
    - u_dealer.slot_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 4000 ) N ;
END COMPONENTS
NETS 5 ;
    - n1 ( hold1 Y ) ( u_vtx_input.data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n2 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - n3 ( hold3 Y ) ( u_vtx_input.data_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - n4 ( hold4 Y ) ( u_idx_input.data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n5 ( hold5 Y ) ( u_dealer.slot_q$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
