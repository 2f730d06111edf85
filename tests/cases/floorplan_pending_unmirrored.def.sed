# fails: macros/pending pins
/ fakeram7_64x256 + FIXED /s/ FN ;/ N ;/
