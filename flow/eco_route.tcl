# Routing of the ECO, then its slack on the extracted wires

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_modes.tcl

load_corners 5_eco_placed
set report $build/reports/5_eco

# Router
# It runs until it finds no violation, as in detail_route.tcl, and at most
# six threads. Its first pass covers the whole die again: in run signoff-07
# that single pass left 8,616 violations on a database routed to none.
set_thread_count [expr { min([ord::thread_count], 6) }]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [join [clock_layers] -]
detailed_route -output_drc $report/drc.rpt -drc_report_iter_step 5 -verbose 1

# The V1 obstructions that eco.tcl put beside cell cuts served only the router.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] eq "V1" } {
    odb::dbObstruction_destroy $obstruction
  }
}

write_db $build/5_eco.odb

# Slack on the routed change
# The extraction rewrites the wires in this session, so it follows write_db.
set_parasitics
set ::clock_tree_built 1
read_constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report/eco.spef
}
utl::teeFileAppendBegin $report/eco.txt
report_modes "after the ECO, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd
