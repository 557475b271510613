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
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]
global_connect
estimate_parasitics -placement

write_db $build/4_gpl.odb
write_def $build/4_gpl.def

# Report
set report $build/reports/4_gpl
file mkdir $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report/setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $report/setup_ends.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 -fields {slew cap fanout} \
  > $report/setup_registers.rpt
utl::teeFileBegin $report/summary.txt
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 3 -format end
utl::teeFileEnd

# Pictures of the placement and its density
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt [setting ASAP7_USE_VT] {
  lappend lefs $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}
foreach macro [setting MACRO_MASTERS] {
  lappend lefs $platform/lef/$macro.lef
}
set density [exec $::env(PYTHON_EXE) [file dirname [info script]]/pictures.py $build/4_gpl.def $report --lef {*}$lefs]
puts $density
set summary [open $report/summary.txt a]
puts $summary $density
close $summary
