# fails: pin
# vtx_valid one M5 track east of its place.
/^    - vtx_valid + NET/,/;/s/+ FIXED ( 39084 42 ) N/+ FIXED ( 39132 42 ) N/
