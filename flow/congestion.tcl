# Routing congestion map of the globally routed design
# The router's heat map is filled only in a session with the GUI, so the
# Makefile runs this script with -gui on Qt's offscreen platform.

source [file dirname [info script]]/common.tcl

read_db $build/5_grt.odb
set report $build/reports/5_grt
file mkdir $report

# The map comes from a new route of the repaired database, without the
# stage's pin access and timing, which can leave overflow on M6 and M7
# that the stage's own route did not have: the route is allowed to end with
# it, and its report says how much.
set_routing_capacity
global_route -congestion_iterations 50 -resistance_aware -allow_congestion -verbose
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $report/congestion.csv
puts [exec $::env(PYTHON_EXE) [file dirname [info script]]/heatmap.py $report/congestion.csv $report/congestion.png 2>@ stderr]
exit
