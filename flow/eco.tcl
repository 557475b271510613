# Timing ECO on the final database, for the last violations that sign-off
# finds. It writes 7_eco.odb beside the final database.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners 6_final
set_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use [setting FLOW_DONT_USE]
set block [ord::get_db_block]
set report $build/reports/6_eco
file mkdir $report

set_routing_capacity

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

# Slew and capacitance, with the inputs that the constraints hold released:
# repair_design leaves held nets alone, and the scan_mode and scan_en trees
# had slews up to 1.1 ns after global routing.
set held [held_inputs]
dict for {port value} $held {
  unset_case_analysis [get_ports $port]
}
repair_design -max_wire_length [setting MAX_WIRE_LENGTH]
dict for {port value} $held {
  set_case_analysis $value [get_ports $port]
}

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
  detailed_route \
    -output_drc $report/drc.rpt -droute_end_iter 64 -verbose 1
}
set fillers {}
foreach vt [setting ASAP7_USE_VT] {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fillers
global_connect

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
utl::teeFileAppendBegin $report/eco.txt
puts "after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::teeFileEnd

write_db $build/7_eco.odb
write_def $build/7_eco.def
