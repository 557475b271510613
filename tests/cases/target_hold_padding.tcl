# Bad hold repair: a buffer named as repair_timing -hold names its own ahead of every flop's data input
# Usage: SOURCE_DB=build/flow/5_cts.odb BAD_DB=build/targets/bad/hold_padding.odb openroad -no_init -exit tests/cases/target_hold_padding.tcl

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set count 0
foreach flop [$block getInsts] {
  if { ![string match SDFH* [[$flop getMaster] getName]] } {
    continue
  }
  set pin [$flop findITerm D]
  set net [$pin getNet]
  incr count
  set inst [odb::dbInst_create $block $buffer hold[expr { 900000 + $count }]]
  lassign [$flop getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $pin disconnect
  [$inst findITerm A] connect $net
  set padded [odb::dbNet_create $block hold_net_$count]
  [$inst findITerm Y] connect $padded
  $pin connect $padded
}
global_connect

write_db $::env(BAD_DB)
puts "$count hold buffers added, written to $::env(BAD_DB)"
