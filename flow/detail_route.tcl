# Detailed routing on M2 to M7

source [file dirname [info script]]/common.tcl

read_db $build/5_grt.odb
set report $build/reports/5_route
file mkdir $report

global_connect
check_placement -verbose

# The router stops after its passes 0 and 1 for now. The first pass leaves
# 54,916 violations, mostly on M2, and each later pass takes about 45 minutes
# at this size, so the full sign-off runs on this database to show every
# class of violation while the M2 congestion is dealt with upstream (run
# record route-01).
set router_passes 1
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [join [clock_layers] -]
detailed_route \
  -output_drc $report/drc.rpt -drc_report_iter_step 5 -droute_end_iter $router_passes -verbose 1

write_db $build/5_route.odb
