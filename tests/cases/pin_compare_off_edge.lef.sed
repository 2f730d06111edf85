# fails: edge
# options: --ignore-positions
# rst_n the same size but 0.5 um above the bottom edge, so off the edge that faces the spine.
/^  PIN rst_n$/,/^  END rst_n$/s/RECT  83.328 0 83.352 0.084 ;/RECT  83.328 0.5 83.352 0.584 ;/
