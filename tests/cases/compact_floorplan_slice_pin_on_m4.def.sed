# fails: pins/layer
/^    - vtx_data\[5\] /,/;/s/+ LAYER M5 /+ LAYER M4 /
