# Repair and detailed placement

source [file dirname [info script]]/common.tcl

load_stage 4_stitch
set_parasitics
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_dont_use [setting FLOW_DONT_USE]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock M4-[setting MAX_ROUTING_LAYER]
estimate_parasitics -placement

set report $build/reports/4_place
file mkdir $report
utl::teeFileBegin $report/repair.txt
puts "after global placement"
report_worst_slack -max
report_tns
utl::teeFileEnd

# Slew, capacitance, fanout and long wires
# repair_design leaves nets held by case analysis alone, and scan_mode would
# keep a 200 um wire without a buffer, so held inputs are released for it.
set held [held_inputs]
dict for {port value} $held {
  unset_case_analysis [get_ports $port]
}
repair_design -max_wire_length [setting MAX_WIRE_LENGTH]
dict for {port value} $held {
  set_case_analysis $value [get_ports $port]
}
estimate_parasitics -placement

# Setup at the slow corner, with the derates of the SDC
# scan_en is held at 0 for setup repair. It is constant in both sign-off
# modes, so its own paths at the functional period exist in neither, and
# repair would spend its passes on 27,000 scan enable pins.
# Each pass works on the worst endpoint only (-repair_tns 0). Repairing every
# failing endpoint took over 15 minutes a pass on this design.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -repair_tns 0

# Legalisation, and repair of what it costs
# The last legalisation took up to 29 ps from a repaired path, so the second
# pass repairs to a 30 ps margin.
detailed_placement
repair_timing -setup -skip_last_gasp -repair_tns 0 -setup_margin 30
detailed_placement
unset_case_analysis [get_ports scan_en]
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

utl::teeFileAppendBegin $report/repair.txt
puts "after repair and detailed placement"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

write_db $build/4_place.odb
write_def $build/4_place.def

# Area, cells and threshold voltages
set block [ord::get_db_block]
set cells 0
set area 0.0
set vt_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    continue
  }
  incr cells
  set vt [lindex [split [$master getName] _] end]
  dict incr vt_cells $vt
  set area [expr { $area + [instance_area $inst] }]
}
utl::teeFileBegin $report/area.txt
report_design_area
puts [format "standard cells: %d, %.0f um2" $cells $area]
foreach vt [lsort [dict keys $vt_cells]] {
  puts [format "  %-3s %6d cells, %4.1f%%" $vt [dict get $vt_cells $vt] [expr { 100.0 * [dict get $vt_cells $vt] / $cells }]]
}
utl::teeFileEnd

# Pictures and peak density
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt [setting ASAP7_USE_VT] {
  lappend lefs $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}
foreach macro [setting MACRO_MASTERS] {
  lappend lefs $platform/lef/$macro.lef
}
set density [exec $::env(PYTHON_EXE) [file dirname [info script]]/pictures.py $build/4_place.def $report --lef {*}$lefs 2>@ stderr]
puts $density
set summary [open $report/area.txt a]
puts $summary $density
puts $summary ""
close $summary
