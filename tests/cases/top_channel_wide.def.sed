# fails: macros/channels
/u_slice gcu_slice + FIXED ( 9936 135810 )/s/( 9936 /( 11936 /
