# Vt swaps against the routed ECO: same cells, widths and wires

source [file dirname [info script]]/common.tcl

set checked_db [expr { [info exists ::env(VT_CHECK_DB)] ? $::env(VT_CHECK_DB) : "$build/5_vt.odb" }]
set reference_db [expr { [info exists ::env(VT_CHECK_REFERENCE)] ? $::env(VT_CHECK_REFERENCE) : "$build/5_eco.odb" }]
read_db $checked_db
set block [ord::get_db_block]
set reference [odb::dbDatabase_create]
odb::read_db $reference $reference_db
set reference_block [[$reference getChip] getBlock]

set failures {}
proc fail { message } {
  lappend ::failures $message
}

# Cells
set swapped 0
set checked 0
foreach old [$reference_block getInsts] {
  set inst [$block findInst [$old getName]]
  if { $inst eq "NULL" } {
    fail "cell [$old getName] removed"
    continue
  }
  incr checked
  set before [$old getMaster]
  set after [$inst getMaster]
  if { [$before getName] eq [$after getName] } {
    continue
  }
  incr swapped
  if { [$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight] } {
    fail "cell [$old getName] changed size, [$before getName] to [$after getName]"
  }
  if { [$old getLocation] ne [$inst getLocation] || [$old getOrient] ne [$inst getOrient] } {
    fail "cell [$old getName] moved"
  }
}
set added [expr { [llength [$block getInsts]] - $checked }]
if { $added > 0 } {
  fail "$added new cells"
}

# Wires
set nets 0
foreach old [$reference_block getNets] {
  if { [$old getSigType] in {POWER GROUND} } {
    continue
  }
  set net [$block findNet [$old getName]]
  if { $net eq "NULL" } {
    fail "net [$old getName] removed"
    continue
  }
  incr nets
  set old_wire [$old getWire]
  set wire [$net getWire]
  if { ($old_wire eq "NULL") != ($wire eq "NULL") } {
    fail "net [$old getName] [expr { $wire eq "NULL" ? "lost its wire" : "gained a wire" }]"
  } elseif { $wire ne "NULL" && [$wire count] != [$old_wire count] } {
    fail "net [$old getName] wire of [$old_wire count] shapes and vias now [$wire count]"
  }
}

puts "vt check: $checked cells ($swapped swapped) and $nets nets against [file tail $reference_db]"
foreach message [lrange $failures 0 9] {
  puts "FAIL vt: $message"
}
if { [llength $failures] > 0 } {
  puts "FAIL vt: [llength $failures] differences in all"
  exit 1
}
puts "PASS vt: only Vt changed"
