# One macro turned so its pins face away from its partner, and one fabric pin moved to the north edge
read_db build/flow/4_gpl.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_rob.g_bank\\\[1\\\].g_part\\\[1\\\].u_sram.u_macro} [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]; set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    set box2 [$inst getBBox]
    $inst setLocation [expr {2*$x - [$box2 xMin]}] [expr {2*$y - [$box2 yMin]}]
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to [$inst getOrient]"
  }
}
set die [$block getDieArea]
place_pin -pin_name fab_req_valid -layer M5 -location "20.0 [expr {[$die yMax] / 1000.0}]" -pin_size {0.024 0.192} -force_to_die_boundary
write_db build/flow/bad/4_gpl_bad.odb
