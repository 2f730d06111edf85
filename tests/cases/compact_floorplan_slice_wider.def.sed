# fails: die/area
s/^DIEAREA ( 0 0 ) ( 146880 73440 ) ;/DIEAREA ( 0 0 ) ( 151200 75600 ) ;/
