# fails: die
# A die of the same area and another shape: 170.0 x 83.487 um against 168.48 x 84.24 um.
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 170000 83487 ) ;/
