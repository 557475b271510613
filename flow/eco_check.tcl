# Routing of the ECO against the routed database it started from

source [file dirname [info script]]/common.tcl

read_db $build/5_eco.odb
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/5_route.odb

proc open_nets { block } {
  set names {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
      dict set names [$net getName] 1
    }
  }
  return $names
}

proc violation_count { file } {
  set count 0
  set drc [open $file]
  while { [gets $drc line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    }
  }
  close $drc
  return $count
}

# Nets without wires
set before [open_nets [[$routed getChip] getBlock]]
set lost {}
foreach name [dict keys [open_nets [ord::get_db_block]]] {
  if { ![dict exists $before $name] } {
    lappend lost $name
  }
}

# Router violations
set found [violation_count $build/reports/5_route/drc.rpt]
set left [violation_count $build/reports/5_eco/drc.rpt]

puts "eco check: [llength $lost] nets without wires, [dict size $before] open before"
puts "eco check: $left router violations, $found before"
set failed 0
if { [llength $lost] > 0 } {
  puts "FAIL eco nets without wires: [llength $lost], first [lrange $lost 0 4]"
  set failed 1
}
if { $left > $found } {
  puts "FAIL eco router violations: $left, more than the $found of the routed database"
  set failed 1
}
if { $failed } {
  exit 1
}
