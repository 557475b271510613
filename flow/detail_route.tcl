# Detailed routing on M2 to M7

source [file dirname [info script]]/common.tcl

read_db $build/5_grt.odb
set report $build/reports/5_route
file mkdir $report

global_connect
check_placement -verbose

# Router threads
# The router's memory grows with the area it has routed and only a little
# with its threads. At six threads it held 23.5 GB at 30% of pass 0, which
# scales to a peak of about 32 GB, where eight threads on the denser rail
# vias peaked at 47.8 GB (run route-06). Eight threads on this grid were not
# measured, so the stage runs at most six.
set_thread_count [expr { min([ord::thread_count], 6) }]

# The router runs until it finds no violation, or stops at its own limit of
# 64 passes.
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [join [clock_layers] -]
detailed_route -output_drc $report/drc.rpt -drc_report_iter_step 5 -verbose 1

write_db $build/5_route.odb
