# Global routing, and repair with its parasitics

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners 5_cts
set_parasitics

# Wire resistance, scaled to the extraction
# On the 400 worst paths of route-04 the extracted nets of 10 to 200 fF had
# the capacitance of this stage's estimate but 1.37 times its wire delay, and
# setup lost 95 ps on the worst path between the two (run grt-05). The
# estimate's layer and via resistance is raised by that factor here, so that
# repair sees the long wires as slow as they turn out.
set resistance_scale 1.37
set rc_file [open $platform/setRC.tcl]
while { [gets $rc_file line] >= 0 } {
  if { [regexp {^set_layer_rc -layer (M[1-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance] } {
    set_layer_rc -layer $layer -resistance [expr { $resistance * $resistance_scale }] -capacitance $capacitance
  } elseif { [regexp {^set_layer_rc -via (V[1-7]) -resistance (\S+)} $line -> via resistance] } {
    set_layer_rc -via $via -resistance [expr { $resistance * $resistance_scale }]
  }
}
close $rc_file
set ::clock_tree_built 1
read_constraints
set_dont_use [setting FLOW_DONT_USE]

set block [ord::get_db_block]
set report $build/reports/5_grt
file mkdir $report

# Layers
# The clock keeps the layers that the tree was estimated on.
set clock_layers [clock_layers]
set_wire_rc -clock -layers $clock_layers
set_routing_capacity

# Resistance-aware layer assignment puts the timing-critical long nets on
# the upper layers. In route-01, 100 um hops on M2 and M3 cost up to 260 ps.
# The router's own pin access is not run ahead of it: with the clock nets
# held to M6 and M7, it made the router stop at once on a negative edge
# usage beside a trunk tap (GRT-0229 on the placement of run signoff-07),
# and without it the same database routes with no overflow.
global_route -congestion_iterations 50 -resistance_aware -congestion_report_file $report/congestion.rpt -verbose
estimate_parasitics -global_routing

utl::teeFileBegin $report/repair.txt
puts "after global routing"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::teeFileEnd

# Repair
# Slew and capacitance first, then setup with scan_en held as in placement.
# Each change is routed again incrementally. Hold is not repaired here: each
# hold buffer reruns the whole incremental router, which at this size made
# no progress in 12 minutes on 1,764 endpoints (grt-01) nor in 7 minutes on
# 6,618 endpoints with a 16 ps margin (grt-06).
# The long-wire buffers are legalised before setup repair starts: in run
# grt-04 repair ended at -27.7 ps on unlegalised buffers, and the same
# database read -99.9 ps once legalised and routed.
global_route -start_incremental
repair_design -max_wire_length [setting MAX_WIRE_LENGTH]
detailed_placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -repair_tns 0
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report/congestion_repair.rpt
estimate_parasitics -global_routing

utl::teeFileAppendBegin $report/repair.txt
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
set_case_analysis 0 [get_ports scan_en]
puts "after repair, scan_en held"
report_worst_slack -max
report_tns
unset_case_analysis [get_ports scan_en]
utl::teeFileEnd

# Shift mode
# The flow constraints hold scan_mode at 0, so they never time the reset
# bypass, through which each reset pin reaches every flop of its domain in
# shift. The shift constraints are read over the flow's and repair runs
# again. Every setting of the flow constraints that shift leaves out is one
# that shift overrides, so the timing matches a session that reads the shift
# constraints alone (run grt-06).
read_sdc [file dirname [lindex $::env(SDC_FILES) 0]]/shift.sdc
global_route -start_incremental
repair_timing -setup -skip_last_gasp -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report/congestion_shift.rpt
estimate_parasitics -global_routing

utl::teeFileAppendBegin $report/repair.txt
puts "after repair, shift constraints"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

write_db $build/5_grt.odb
