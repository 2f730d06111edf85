source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
source [file dirname [info script]]/tree_build.tcl
write_stage 4_1_tree
