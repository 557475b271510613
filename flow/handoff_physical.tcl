# Abstract, pin order and netlists of the block

source [file dirname [info script]]/handoff_common.tcl

read_source_db
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]

# Layout shapes per layer
# Without bloating, write_abstract_lef gives every layer's shapes, merged.
# We keep its pins and measure its obstructions.
set shapes_lef $work/shapes.lef
write_abstract_lef $shapes_lef
set file [open $shapes_lef]
set header {}
set layer ""
set in_obstructions 0
while { [gets $file line] >= 0 } {
  if { [string trim $line] eq "OBS" } {
    set in_obstructions 1
  } elseif { !$in_obstructions } {
    lappend header $line
  } elseif { [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
    continue
  } elseif { [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] } {
    dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
  } elseif { [string trim $line] eq "END" } {
    break
  }
}
close $file

# Obstructions
# Each routing layer that holds cells or signal wires is blocked over the
# bounding box of its shapes. The block's wires cover 60 to 95% of M1 to M7
# in fragments, and a parent wire in the gaps would couple to nets that the
# block's SPEF and timing models do not see. M8 and M9 hold only the supply
# straps, which are the VDD and VSS pins, so they get no obstruction and the
# parent's grid can land on the straps. Implant layers are left out.
set supply_rects {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend supply_rects [[$box getTechLayer] getName] [format "%g %g %g %g" \
        [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]]
    }
  }
}
set obstruction_lines {}
set die_area [expr { [$die dx] * double([$die dy]) / $dbu / $dbu }]
foreach layer [[[ord::get_db] getTech] getLayers] {
  set layer_name [$layer getName]
  if { [$layer getType] ne "ROUTING" || ![dict exists $obstructions $layer_name] } {
    continue
  }
  set rects [dict get $obstructions $layer_name]
  set others [lmap rect $rects {
    set key [format "%g %g %g %g" {*}$rect]
    expr { [dict exists $supply_rects $layer_name] && $key in [dict get $supply_rects $layer_name] ? [continue] : $rect }
  }]
  if { [llength $others] == 0 } {
    puts "$layer_name: [llength $rects] shapes, all supply pins, no obstruction"
    continue
  }
  set area 0.0
  lassign [lindex $others 0] left bottom right top
  foreach rect $others {
    lassign $rect x0 y0 x1 y1
    set area [expr { $area + ($x1 - $x0) * ($y1 - $y0) }]
    set left [expr { min($left, $x0) }]
    set bottom [expr { min($bottom, $y0) }]
    set right [expr { max($right, $x1) }]
    set top [expr { max($top, $y1) }]
  }
  puts [format "%s: %d shapes over %.0f%% of the die, blocked over %g %g %g %g" \
    $layer_name [llength $others] [expr { 100.0 * min($area, $die_area) / $die_area }] $left $bottom $right $top]
  lappend obstruction_lines "    LAYER $layer_name ;" "      RECT $left $bottom $right $top ;"
}

# Abstract
set file [open $views/$design.lef w]
foreach line $header {
  if { [string match "END LIBRARY" [string trim $line]] || [string match "END $design" [string trim $line]] } {
    continue
  }
  puts $file $line
  if { [regexp {^\s*SIZE } $line] } {
    puts $file "  SITE [$site getName] ;"
  }
}
puts $file "  OBS"
puts $file [join $obstruction_lines \n]
puts $file "  END"
puts $file "END $design"
puts $file ""
puts $file "END LIBRARY"
close $file

# Pin order, one file for each edge
set edges {west {} east {} north {} south {}}
foreach bterm [signal_bterms] {
  lassign [pin_edge $bterm] edge position layer
  dict lappend edges $edge [list $position [$bterm getName] $layer]
}
set direction {west "south to north" east "south to north" north "west to east" south "west to east"}
dict for {edge pins} $edges {
  set file [open $views/${design}_$edge.pins w]
  puts $file "# Pin order of the $edge edge of $design, [dict get $direction $edge], written by flow/handoff_physical.tcl from [file tail $source_db]"
  puts $file "# pin layer centre_um"
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin position name layer
    puts $file [format "%-22s %s %8.3f" $name $layer $position]
  }
  close $file
  puts "$edge edge: [llength $pins] pins"
}

# Netlists
# The logical netlist leaves out taps, fill, decaps and other cells without a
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

# Wrapper that instantiates the block, for the model check
set widths {}
foreach bterm [signal_bterms] {
  set port_name [$bterm getName]
  set io [string tolower [$bterm getIoType]]
  if { [regexp {^(.*)\[(\d+)\]$} $port_name -> bus bit] } {
    set high [expr { [dict exists $widths $bus] ? max([lindex [dict get $widths $bus] 1], $bit) : $bit }]
    dict set widths $bus [list $io $high]
  } else {
    dict set widths $port_name [list $io -1]
  }
}
set file [open $work/model_top.v w]
puts $file "// Wrapper around the $design model, written by flow/handoff_physical.tcl"
puts $file "module ${design}_top ([join [dict keys $widths] {, }]);"
dict for {port width} $widths {
  lassign $width io high
  puts $file [expr { $high < 0 ? "  $io $port;" : "  $io \[$high:0\] $port;" }]
}
puts $file "  $design block ([join [lmap port [dict keys $widths] { string cat ".$port\($port\)" }] {, }]);"
puts $file "endmodule"
close $file
