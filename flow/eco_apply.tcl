# Vt swaps of the ECO, made on the routed database

source [file dirname [info script]]/common.tcl

read_db $build/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc unrouted_nets { block } {
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
      incr count
    }
  }
  return $count
}

set unrouted [unrouted_nets $block]

set swaps [open $build/5_eco_swaps.txt]
set swapped 0
while { [gets $swaps line] >= 0 } {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master] } {
    error "eco: cannot swap $name to $master_name"
  }
  incr swapped
}
close $swaps

# Every routed net must keep its wires.
set lost [expr { [unrouted_nets $block] - $unrouted }]
puts "eco: $swapped Vt swaps made, $unrouted nets unrouted before, $lost more after"
if { $lost != 0 } {
  error "eco: $lost nets lost their wires"
}

write_db $build/5_eco.odb
