# fails: pins/pitch
/^    - vtx_data\[5\] /,/;/s/+ FIXED ( 5244 /+ FIXED ( 5292 /
