source [file dirname [info script]]/setup.tcl

read_db $build/4_place.odb
write_def $build/4_place.def
