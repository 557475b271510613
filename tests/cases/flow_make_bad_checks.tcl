# A macro pushed onto its neighbour and one flop taken off VDD
read_db build/flow/4_gpl.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_rob.g_bank\\\[0\\\].g_part\\\[1\\\].u_sram.u_macro} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 10000}] $y
    $inst setPlacementStatus FIRM
  }
}
set flop [lindex [lmap i [$block getInsts] {expr {[string match SDFH* [[$i getMaster] getName]] ? $i : [continue]}}] 0]
[$flop findITerm VDD] disconnect
puts "disconnected [$flop getName]/VDD"
write_db build/flow/bad/4_gpl.odb
