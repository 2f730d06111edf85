# fails: shape
# options: --ignore-positions
# rec_credit two tracks wide.
/^  PIN rec_credit$/,/^  END rec_credit$/s/RECT  90.864 0 90.888 0.084 ;/RECT  90.864 0 90.936 0.084 ;/
