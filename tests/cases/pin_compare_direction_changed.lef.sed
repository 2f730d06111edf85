# fails: direction
# vtx_ready turned into an input.
/^  PIN vtx_ready$/,/^  END vtx_ready$/s/DIRECTION OUTPUT ;/DIRECTION INPUT ;/
