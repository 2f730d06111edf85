source [file dirname [info script]]/setup.tcl

# Revision B0's status change is a script on the routed A0 database and is
# not written yet. It will build the sticky, write-one-to-clear clamped bit
# from the spare group beside the registers, wire it on M2 and above only,
# leave every placed cell and the clock tree where they are, and route the
# changed nets incrementally.
error "eco: the revision B0 change is not written yet"
