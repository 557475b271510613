# Fill cells, and the final database, DEF and netlist
# Decaps and fillers go in after routing, which uses no M1, because with them
# in place the router's memory grew past the machine's 47 GB.

source [file dirname [info script]]/common.tcl

read_db $build/5_vt.odb
set fillers {}
foreach vt [setting ASAP7_USE_VT] {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
