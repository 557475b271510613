# Clock trunk: a buffered H-tree from the southwest pin to eight taps
#
# The trunk runs from the pin up the west edge and east to the core's centre,
# then splits in x, in y and in x again, so every tap sits at the centre of
# one eighth of the core and every path from the pin to a tap has the same
# wire length and the same four buffers. Each tap drives the local tree of
# its region, which the tree builder makes afterwards.

proc trunk_point { x y } {
  return [list [expr { int(round($x)) }] [expr { int(round($y)) }]]
}

# A trunk inverter at a point, with the net that it drives
proc trunk_buffer { name point input } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster CKINVDCx20_ASAP7_75t_SL]
  set inst [odb::dbInst_create $block $master $name]
  lassign $point x y
  # The cell's centre lands on the point
  set x [expr { $x - [$master getWidth] / 2 }]
  set y [expr { $y - [$master getHeight] / 2 }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block clknet_trunk_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Region of the core that a point falls in, 0 to 7: four columns from west
# to east in the south half, then the same in the north half
proc trunk_region { x y } {
  set core [[ord::get_db_block] getCoreArea]
  set column [expr { int(4.0 * ($x - [$core xMin]) / [$core dx]) }]
  set column [expr { min(max($column, 0), 3) }]
  set row [expr { $y < [$core yMin] + [$core dy] / 2 ? 0 : 1 }]
  return [expr { 4 * $row + $column }]
}

proc sink_region { iterm } {
  lassign [$iterm getAvgXY] ok x y
  return [trunk_region $x $y]
}

# Builds the trunk from the net of the clock port and returns the eight tap
# nets, in region order
proc build_clock_trunk { port_net } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set width [$core dx]
  set height [$core dy]
  set centre_y [expr { $y0 + $height / 2.0 }]

  # Pin to centre
  set pin [lindex [[lindex [$block getBTerms] [lsearch -exact [lmap term [$block getBTerms] { $term getName }] [$port_net getName]]] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  set net [trunk_buffer trunk_pin [trunk_point [expr { max($pin_x, $x0 + 1000) }] [expr { $y0 + $row_height / 2 }]] $port_net]
  set net [trunk_buffer trunk_west [trunk_point [expr { $x0 + 1000 }] $centre_y] $net]
  set root [trunk_buffer trunk_root [trunk_point [expr { $x0 + $width / 2.0 }] $centre_y] $net]

  # H-tree: halves in x, halves in y, quarters in x
  set taps {}
  foreach half {0 1} {
    set half_x [expr { $x0 + $width * (0.25 + 0.5 * $half) }]
    set half_net [trunk_buffer trunk_h$half [trunk_point $half_x $centre_y] $root]
    foreach row {0 1} {
      set row_y [expr { $y0 + $height * (0.25 + 0.5 * $row) }]
      set row_net [trunk_buffer trunk_h${half}_v$row [trunk_point $half_x $row_y] $half_net]
      foreach side {0 1} {
        set column [expr { 2 * $half + $side }]
        set tap_x [expr { $x0 + $width * (0.125 + 0.25 * $column) }]
        set region [expr { 4 * $row + $column }]
        dict set taps $region [trunk_buffer trunk_tap$region [trunk_point $tap_x $row_y] $row_net]
      }
    }
  }
  return [lmap region [lsort -integer [dict keys $taps]] { dict get $taps $region }]
}

# Wide, widely spaced wires for the trunk on M6 and M7, where the trunk is
# routed. 0.16 um is the next width that the layers' width table allows.
proc trunk_rule { nets } {
  create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
