# fails: spares/reach
s/spare_g01_/unused_g01_/g
