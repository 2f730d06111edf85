source [file dirname [info script]]/setup.tcl

# The revision B0 changes are scripts on the routed A0 database and are not
# written yet. Each will take flops and gates from the nearest spare group,
# wire them on M2 and above only, leave every placed cell and the clock tree
# where they are, and route the changed nets incrementally.
error "eco: the revision B0 changes are not written yet"
