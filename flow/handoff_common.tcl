# Source database and corner libraries for the hand-off sessions

source [file dirname [info script]]/common.tcl

set design zander_ha
set views $::env(VIEWS)
set source_db $::env(HANDOFF_DB)
file mkdir $views

proc require_file { path what } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    error "$what $path is missing or empty"
  }
}

# Cell views of one corner. The macros have only a typical view, which every
# corner uses, and the SDC derates them.
proc read_corner_timing { corner } {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach vt [setting ASAP7_USE_VT] {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro [setting MACRO_MASTERS] {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

proc read_source_db { } {
  global source_db
  require_file $source_db "source database"
  read_db $source_db
  puts "source database $source_db: clock tree [expr { [clock_tree_built] ? "built" : "not built" }],\
    [expr { [routed] ? "routed" : "not routed" }]"
}

# The tree builder names every buffer it adds clkbuf_*, so their presence
# tells a placed database from one with a tree.
proc clock_tree_built { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clkbuf_* [$inst getName]] } {
      return 1
    }
  }
  return 0
}

proc routed { } {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      return 1
    }
  }
  return 0
}

# Mode constraints, with the clocks propagated once the tree is built
proc read_mode_sdc { sdc } {
  require_file $sdc "mode constraints"
  set ::clock_tree_built [clock_tree_built]
  read_sdc $sdc
}
