# Detailed routing on M2 to M7

source [file dirname [info script]]/common.tcl

read_db $build/5_grt.odb
set report $build/reports/5_route
file mkdir $report

global_connect
check_placement -verbose

# Router threads
# The router's memory follows the area that it has routed much more than its
# threads: signoff-15's ECO router peaked at 40.9 GB at eight threads, as
# signoff-13's had at six, and this stage peaked at 39.4 GB at six in
# signoff-15, where it took 2 h 29 min. The stage runs at up to twelve
# threads to shorten it; a peak above the machine's 48 GB needs swap.
set_thread_count [expr { min([ord::thread_count], 12) }]

# The router runs until it finds no violation, or stops at its own limit of
# 64 passes.
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [join [clock_layers] -]
detailed_route -output_drc $report/drc.rpt -drc_report_iter_step 5 -verbose 1

write_db $build/5_route.odb
