# fails: layer
# clk on M4 in place of M5, at the same place.
/^  PIN clk$/,/^  END clk$/s/LAYER M5 ;/LAYER M4 ;/
