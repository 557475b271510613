# Detailed routing on M2 to M7

source [file dirname [info script]]/common.tcl

read_db $build/5_grt.odb
set report $build/reports/5_route
file mkdir $report

global_connect
check_placement -verbose

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock M5-M6
detailed_route \
  -output_drc $report/drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1

write_db $build/5_route.odb
