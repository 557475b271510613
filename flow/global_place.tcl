# Timing-driven global placement

source [file dirname [info script]]/common.tcl

load_stage 3_scan
set_parasitics
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_dont_use [setting FLOW_DONT_USE]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock M4-[setting MAX_ROUTING_LAYER]
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] 0.25

# Port buffers
# buffer_ports passes over inputs held by case analysis, so they are released
# while it runs.
set held [held_inputs]
dict for {port value} $held {
  unset_case_analysis [get_ports $port]
}
remove_buffers
buffer_ports
dict for {port value} $held {
  set_case_analysis $value [get_ports $port]
}

global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]
global_connect
estimate_parasitics -placement

write_db $build/4_gpl.odb

# Report
set report $build/reports/4_gpl
file mkdir $report
utl::teeFileBegin $report/summary.txt
report_design_area
report_worst_slack -max
report_tns
utl::teeFileEnd
