# Bad Vt mix: every other logic cell swapped to its SLVT twin
# Usage: SOURCE_DB=build/flow/6_final.odb BAD_DB=build/targets/bad/slvt_swap.odb openroad -no_init -exit tests/cases/target_slvt_swap.tcl

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem] || [incr index] % 2 } {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if { $twin ne "NULL" && [$inst swapMaster $twin] } {
    incr swapped
  }
}

write_db $::env(BAD_DB)
puts "$swapped cells swapped to SLVT, written to $::env(BAD_DB)"
