# Timing ECO on the routed database

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners 5_route
set_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use [setting FLOW_DONT_USE]
set block [ord::get_db_block]
set report $build/reports/6_eco
file mkdir $report

# Parasitics from the routed wires, with the platform's extraction rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

utl::teeFileBegin $report/eco.txt
puts "routed"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::teeFileEnd

# Repair
# Only new and resized cells may move: every other cell is locked while the
# placement is legalised.
set before [llength [$block getInsts]]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -repair_tns 0
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 3 -max_buffer_percent 5

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
global_route -end_incremental

if { [llength $changed] > 0 } {
  detailed_route -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER] \
    -output_drc $report/drc.rpt -droute_end_iter 64 -verbose 1
}
set vt [vt_tag [lindex [setting ASAP7_USE_VT] 0]]
filler_placement [lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat $cell _ASAP7_75t_ $vt }]
global_connect

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
utl::teeFileAppendBegin $report/eco.txt
puts "after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::teeFileEnd

write_db $build/6_eco.odb
