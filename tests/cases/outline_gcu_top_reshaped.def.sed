# fails: die
# A die of the same area and another shape: 724.4 x 220.633 um against 723.654 x 220.86 um.
s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 724400 220633 ) ;/
