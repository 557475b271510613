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

set clock_layers {M5 M6}
set_wire_rc -clock -layers $clock_layers
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [join $clock_layers -]
set_routing_capacity

# Parasitics from the routed wires
# One extraction serves both corners, since the platform's rules have a
# single process corner.
define_process_corner -ext_model_index 0 X
proc read_extracted { name } {
  global platform report
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $report/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $report/$name.spef
  }
}

proc report_slack { title } {
  puts $title
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

read_extracted routed
utl::teeFileBegin $report/eco.txt
report_slack "routed"
utl::teeFileEnd

# Repair
# No routed cell moves: setup is repaired by Vt swaps, which keep a cell's
# footprint and pins, and hold and slew by new buffers. In run eco-01, 1,565
# resized cells moved among locked neighbours and the router's first pass
# then reached two million violations.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Slew and capacitance, with the inputs that the constraints hold released:
# repair_design leaves held nets alone.
set held [held_inputs]
dict for {port value} $held {
  unset_case_analysis [get_ports $port]
}
repair_design -max_wire_length [setting MAX_WIRE_LENGTH] -match_cell_footprint
dict for {port value} $held {
  set_case_analysis $value [get_ports $port]
}

set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp -repair_tns 100 -sequence vt_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 3 -max_buffer_percent 5 -match_cell_footprint

# A Vt swap keeps the cell's name apart from its Vt tag
proc footprint { master } {
  regsub {_ASAP7_75t_\w+$} $master {} base
  return $base
}

# Only new cells and cells of another footprint may move: every other cell
# is locked while the placement is legalised.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $masters $name] && [footprint [dict get $masters $name]] eq [footprint $master] } {
    if { [dict get $masters $name] ne $master } {
      incr swapped
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells, $swapped Vt swaps"
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# The router keeps a net's old wires unless they are removed, so every net
# on a new or resized cell is routed again from its new guides.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: wires of $rerouted nets removed"
global_route -end_incremental -congestion_report_file $report/congestion.rpt

# The router also works on the violations that the main routing left in the
# same passes, so the pass count bounds the stage's time.
set router_passes 1
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] -clock [join $clock_layers -]
detailed_route \
  -output_drc $report/drc.rpt -droute_end_iter $router_passes -verbose 1

read_extracted eco
utl::teeFileAppendBegin $report/eco.txt
report_slack "after the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

write_db $build/5_eco.odb
