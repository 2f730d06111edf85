# fails: macros/east rows
/^    - g_bank\\\[[23]\\\]\.u_bank\.u_macro /s/+ FIXED ( 111726 /+ FIXED ( 112726 /
