# fails: macros/channels
/^    - gen_slice\\\[[67]\\\]\.u_slice /s/+ FIXED ( 480384 /+ FIXED ( 482544 /
