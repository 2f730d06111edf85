# fails: pins/vertex west
/^    - vtx_data\[0\] /,/;/s/+ FIXED ( [0-9]* /+ FIXED ( 150000 /
