# Timing ECO on the routed database, with extracted parasitics

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners 5_route
set_parasitics
set ::clock_tree_built 1
read_constraints
set_dont_use [setting FLOW_DONT_USE]
set block [ord::get_db_block]
set report $build/reports/5_eco
file mkdir $report

set clock_layers [clock_layers]
set_wire_rc -clock -layers $clock_layers
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [join $clock_layers -]
set_routing_capacity

# Parasitics from the routed wires
# One extraction serves both corners, since the platform's rules have a
# single process corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report/routed.spef
}

proc report_slack { title } {
  puts $title
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

utl::teeFileBegin $report/eco.txt
report_slack "routed"
utl::teeFileEnd

# Repair
# Setup is repaired by Vt swaps alone. A swap keeps the cell's footprint and
# pins, whose shapes are the same at every Vt, so the routed wires stay
# valid and no router pass follows. New hold and slew buffers would need one,
# and the incremental router exploded to two million violations each time it
# ran after a change (runs eco-01, eco-03 and eco-04, the last with buffers
# only), so they are left out.
#
# The resizer picks the swaps here, but its global-router callback removes
# the wires of every net on a swapped cell (3,466 nets in run signoff-05).
# So this stage only writes the swaps, and eco_apply.tcl makes them on the
# routed database in a session without the router.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The callback crashes if the router holds no routes, so it is loaded once
# with nothing to route.
global_route -start_incremental
global_route -end_incremental

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -repair_tns 100 -sequence vt_swap
unset_case_analysis [get_ports scan_en]

set swaps [open $build/5_eco_swaps.txt.new w]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    error "eco: new cell $name"
  }
  set master [[$inst getMaster] getName]
  if { [dict get $masters $name] ne $master } {
    puts $swaps "$name $master"
    incr swapped
  }
}
close $swaps
puts "eco: $swapped Vt swaps"

# With the wires in place the extraction of the routed database holds.
foreach corner {slow fast} {
  read_spef -corner $corner $report/routed.spef
}
utl::teeFileAppendBegin $report/eco.txt
report_slack "after the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

file rename -force $build/5_eco_swaps.txt.new $build/5_eco_swaps.txt
