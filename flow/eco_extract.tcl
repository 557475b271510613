# Parasitics of the routed database for the ECO

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

# The extraction takes its wire resistance from the layer values that
# set_parasitics sets. Without them the routed setup read 23 ps worse than
# sign-off's (run eco-06).
load_corners 5_route
set_parasitics
set report $build/reports/5_eco
file mkdir $report

# The extraction rewrites every wire of the block in its own order and drops
# the router's patch shapes (398,311 of them in route-05). A router pass after
# that sees violations everywhere (run eco-06), so this session writes only
# the SPEF and never the database.
# One extraction serves both corners, since the platform's rules have a
# single process corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report/routed.spef
