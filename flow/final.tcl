# Final database, DEF and netlist

source [file dirname [info script]]/common.tcl

read_db $build/6_eco.odb
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
