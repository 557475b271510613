# Clock tree

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_trunk.tcl
source [file dirname [info script]]/clock_gates.tcl

load_corners 4_place
set_parasitics
read_constraints
set_dont_use [setting FLOW_DONT_USE]
set block [ord::get_db_block]
set report $build/reports/5_cts
file mkdir $report

set clock_layers [clock_layers]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [join $clock_layers -]
set_wire_rc -clock -layers $clock_layers

# Trunk, then gates and registers by region
set port_net [$block findNet clk]
set gates [clone_gates_to_leaves 16 30]
# The macros' clock pins are sinks of their region's tree too. The tree
# builder puts the macros and gates of a region on a tree of its own and
# balances it against the registers' tree.
set sinks [lmap iterm [$port_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
set taps [build_clock_trunk $port_net]
foreach gate $gates {
  lappend sinks [$gate findITerm CLK]
}
foreach sink $sinks {
  set region [sink_region $sink]
  $sink disconnect
  $sink connect [lindex $taps $region]
}
set trunk_nets {}
foreach net [$block getNets] {
  if { [string match clknet_trunk_* [$net getName]] && [$net getName] ni [lmap tap $taps { $tap getName }] } {
    lappend trunk_nets $net
  }
}
trunk_rule $trunk_nets
detailed_placement

# The gate copies load the enable and scan_en nets, which need their
# buffers again.
estimate_parasitics -placement
repair_design
detailed_placement
foreach inst [$block getInsts] {
  if { [string match trunk_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
puts "clock trunk: [llength $trunk_nets] nets, [llength $taps] taps, [llength $gates] gates after cloning"

# Local trees
# One tree for each tap over the registers, gates and macros of its region. The root
# buffer is a BUFx24 and the tree is built of BUFx12, both SLVT. Leaf
# clusters of 30 sinks within 60 um.
set tree_nets [concat $taps [list [$block findNet csr_clk]]]
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets { $net getName }] " "] \
  -root_buf BUFx24_ASAP7_75t_SL -buf_list BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lift_gate_clocks $gates

# Clock slew
# The specification's 60 ps holds at every clock pin, and the tree is built
# to meet it at the slow corner. The target is 10 ps below, since the leaf
# nets are routed on the signal layers and read a median 15% more slew once
# extracted than this estimate on M6 and M7 (run cts-06).
# The repair runs again once its buffers are legalised, because a buffer
# placed at the centre of macro clock pins can land on a macro and be moved
# away from its loads.
repair_clock_slew 50.0
detailed_placement
set over [repair_clock_slew 50.0]
puts "clock slew: [llength $over] nets over 50 ps at the slow corner"
foreach line $over {
  puts "  $line"
}
report_gate_clocks $gates $report/gate_clock.txt

write_db $build/5_1_tree.odb
