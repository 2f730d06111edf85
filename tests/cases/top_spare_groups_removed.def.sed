# fails: spares/reach
s/spare_g\([0-4][0-9]\)_/unused_g\1_/g
