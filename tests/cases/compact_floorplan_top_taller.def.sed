# fails: die/area
s/^DIEAREA ( 0 0 ) ( 637254 201960 ) ;/DIEAREA ( 0 0 ) ( 637254 210600 ) ;/
