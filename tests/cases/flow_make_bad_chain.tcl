# One scan flop's scan input looped back to its own output, which cuts its chain in two
read_db build/flow/4_place.odb
set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [[[$inst findITerm SI] getNet] getName] ne [[[$inst findITerm QN] getNet] getName] } {
    set cut $inst
    break
  }
}
set si [$cut findITerm SI]
$si disconnect
$si connect [[$cut findITerm QN] getNet]
puts "cut the chain at [$cut getName]"
file mkdir build/flow/bad
write_db build/flow/bad/4_place_bad_chain.odb
