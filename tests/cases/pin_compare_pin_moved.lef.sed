# fails: position
# passes with: --ignore-positions
# vtx_valid one M5 track east along the bottom edge.
/^  PIN vtx_valid$/,/^  END vtx_valid$/s/RECT  39.072 0 39.096 0.084 ;/RECT  39.12 0 39.144 0.084 ;/
