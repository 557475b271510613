# Abstract, pin order and netlists of the block

source [file dirname [info script]]/handoff_common.tcl

read_source_db
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# Abstract
# Signals use every layer up to M7 and the supply mesh M8 and M9, so each
# layer is blocked over the whole block and only the pins stay open.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Pins by edge
# Supply pins are the M9 straps over the whole block and lie on no edge.
set die [$block getDieArea]
set edges {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    error "pin [$bterm getName] has [llength $bpins] shapes, expected one"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  if { [$box xMin] == [$die xMin] } {
    set edge west
    set position $y
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
    set position $y
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
    set position $x
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
    set position $x
  } else {
    error "pin [$bterm getName] at ($x, $y) lies on no edge of the die"
  }
  dict lappend edges $edge [list $position [$bterm getName] [[$box getTechLayer] getName]]
}

# Adjacent bits of one bus, in order along the edge, make one run
set file [open $views/$design.pins.txt w]
puts $file "# Pin order per edge of $design, written by flow/handoff_physical.tcl from [file tail $source_db]"
puts $file [format "# Die %.3f x %.3f um. West and east run from south to north, north and south from west to east." \
  [expr { [$die dx] / $dbu }] [expr { [$die dy] / $dbu }]]
puts $file "# Each line is a run of adjacent pins: bits, count, layers, and the first and last pin centre along the edge in um."
dict for {edge pins} $edges {
  set runs {}
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin position name layer
    if { ![regexp {^(.*)\[(\d+)\]$} $name -> bus bit] } {
      set bus $name
      set bit ""
    }
    lassign [lindex $runs end] run_bus first last step count layers start
    if { $bit ne "" && $last ne "" && $bus eq $run_bus && abs($bit - $last) == 1 && $step in [list 0 [expr { $bit - $last }]] } {
      lset runs end [list $bus $first $bit [expr { $bit - $last }] [incr count] [lsort -unique [concat $layers $layer]] $start $position]
    } else {
      lappend runs [list $bus $bit $bit 0 1 $layer $position $position]
    }
  }
  puts $file ""
  puts $file "$edge [llength $pins]"
  foreach run $runs {
    lassign $run bus first last step count layers start end
    if { $first eq "" } {
      set label $bus
    } elseif { $count == 1 } {
      set label "$bus\[$first\]"
    } else {
      set label "$bus\[$first:$last\]"
    }
    puts $file [format "  %-22s %4d  %-6s %8.3f %8.3f" $label $count $layers $start $end]
  }
  puts "$edge edge: [llength $pins] pins in [llength $runs] runs"
}
close $file

# Netlists
# The logical netlist leaves out taps, fill, diodes and other cells without a
# function. The one with supply pins keeps every cell, for LVS at the top.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if { $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL CORE_FEEDTHROUGH} || [string match ENDCAP* $type] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/$design.v
write_verilog -include_pwr_gnd $views/$design.pg.v
