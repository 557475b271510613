# Bad power grid: the M9 straps of VSS removed
# Usage: SOURCE_DB=build/flow/6_final.odb BAD_DB=build/targets/bad/power_no_m9.odb openroad -no_init -exit tests/cases/target_power_no_m9.tcl

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}

write_db $::env(BAD_DB)
puts "$removed M9 shapes of VSS removed, written to $::env(BAD_DB)"
