# Repair at the slow and fast corners with the tree built

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners 5_1_tree

# Scan chains by clock leaf
# In location order 6,800 shift and functional endpoints missed hold after the
# tree, 6,000 of them scan inputs. With the flops of each leaf taken together
# 1,500 missed, 630 of them scan inputs.
source [file dirname [info script]]/scan_reorder.tcl
reorder_chains [ord::get_db_block] [llength [get_ports scan_in*]] $build/scan_chains_cts.txt

set_parasitics
set clock_layers [clock_layers]
set_wire_rc -clock -layers $clock_layers
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [join $clock_layers -]
set_dont_use [setting FLOW_DONT_USE]

# The constraints are read with the tree built, so that the port budgets
# count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set report $build/reports/5_cts
file mkdir $report

# Every macro is clocked from the tree.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL" } {
    error "macro [$inst getName] has no clock"
  }
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement

utl::teeFileBegin $report/repair.txt
puts "after the tree"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::teeFileEnd

# Setup first, with scan_en held as in placement. Hold is then repaired with
# scan_en free, so that the shift paths between neighbouring chain flops get
# their hold buffers too. A hold margin of 10 ps took 14,700 buffers for
# 13,400 endpoints, against 6,800 endpoints that miss with no margin, so the
# margin is 3 ps. Global routing adds no hold buffers (run grt-06), and the
# routed ECO mends what is left with extracted parasitics (run eco-06).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -repair_tns 0 -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 3 -max_buffer_percent 20
detailed_placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -repair_tns 0
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

utl::teeFileAppendBegin $report/repair.txt
puts "after repair, flow constraints"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::teeFileEnd

# Clock report of the placed tree
# It is written under the flow constraints, because with scan_en held at 1
# the timer passes no edge through the clock gates.
utl::teeFileBegin $report/clock.txt
foreach corner {slow fast} {
  puts "corner $corner"
  report_clock_skew -corner $corner
}
utl::teeFileEnd

# Shift mode
# The flow constraints hold scan_mode at 0, so they never time the reset
# bypass, through which each reset pin reaches every flop of its domain in
# shift. The shift constraints are read over the flow's and repair runs
# again. Every setting of the flow constraints that shift leaves out is one
# that shift overrides, so the timing matches a session that reads the shift
# constraints alone (run grt-06).
read_sdc [file dirname [lindex $::env(SDC_FILES) 0]]/shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 3
repair_timing -setup -skip_last_gasp -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

utl::teeFileAppendBegin $report/repair.txt
puts "after repair and detailed placement, shift constraints"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

write_db $build/5_cts.odb
