# Fill cells and detailed routing on M2 to M7

source [file dirname [info script]]/common.tcl

read_db $build/5_grt.odb
set report $build/reports/5_route
file mkdir $report

# Decaps and fillers go in before routing, so the router sees them.
set vt [vt_tag [lindex [setting ASAP7_USE_VT] 0]]
filler_placement [lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat $cell _ASAP7_75t_ $vt }]
global_connect
check_placement -verbose

detailed_route -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER] \
  -output_drc $report/drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1

write_db $build/5_route.odb
