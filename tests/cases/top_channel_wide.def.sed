# fails: macros/channels
/gen_slice\\\[0\\\]\.u_slice gcu_slice + FIXED ( 9936 /s/( 9936 /( 11936 /
