# fails: utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gcu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - u_record.valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - u_record.ready_q DFFHQNx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - u_record.buffer BUFx2_ASAP7_75t_R + PLACED ( 1188 0 ) N ;
    - spare_g00_invx1_0_0 INVx1_ASAP7_75t_R + FIXED ( 1458 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
