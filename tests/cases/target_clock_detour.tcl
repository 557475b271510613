# Bad clock tree: eight buffers in series ahead of one flop's clock pin
# Usage: SOURCE_DB=build/flow/6_final.odb BAD_DB=build/targets/bad/clock_detour.odb openroad -no_init -exit tests/cases/target_clock_detour.tcl

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set flop ""
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set flop $inst
    break
  }
}
set pin [$flop findITerm CLK]
set net [$pin getNet]
lassign [$flop getLocation] x y

# The buffers are stacked on the flop. Only their delay matters here.
$pin disconnect
for { set index 0 } { $index < 8 } { incr index } {
  set inst [odb::dbInst_create $block $buffer detour_buffer_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block detour_net_$index]
  [$inst findITerm Y] connect $net
}
$pin connect $net
global_connect

write_db $::env(BAD_DB)
puts "clock of [$flop getName] delayed by eight buffers, written to $::env(BAD_DB)"
